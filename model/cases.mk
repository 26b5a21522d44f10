# Bench cases from the reference model

CASES_TAPS ?= 3

.PHONY: cases accuracy

# Regenerate every run of both benches, byte for byte, from fixed seeds
cases:
	python3 model/gen_cases.py --out tests/cases --taps $(CASES_TAPS)

# Report the angle and filter error of the arithmetic against double precision
accuracy:
	python3 model/accuracy.py --taps $(CASES_TAPS)
