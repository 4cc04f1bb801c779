# Checks of every landing (the README's test command)
.PHONY: test
test:
	python3 scripts/run_ci.py
