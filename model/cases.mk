# Bench cases from the reference model

CASES_TAPS ?= 4

# Regenerate every run of both benches, byte for byte, from fixed seeds
cases:
	python3 model/gen_cases.py --out tests/cases --taps $(CASES_TAPS)
