# Buffers from repair_design come without supplies, so connect them before the database is written
global_connect
