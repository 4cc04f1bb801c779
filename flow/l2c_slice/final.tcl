# l2c_slice final report
# The platform's RC table leaves M8 and M9 without resistance, which stops the drop analysis
# of the mesh (PSM-0021). These are the kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
