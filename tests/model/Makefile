# Reference model and test cases

BUILD ?= $(abspath ../../build/model)
CASES ?= $(abspath ../cases)
CASE_NAMES := pa_nominal pa_second full_scale zero_pivot late_pivot rounding_ties

CC := gcc
CFLAGS := -O2 -std=c11 -Wall -Wextra -ffp-contract=off

.PHONY: all cases expect check recip-range solver-range clean

all: expect check

$(BUILD):
	mkdir -p $@

$(BUILD)/dpda_model: model_main.c dpda_model.c fp32.c dpda_model.h fp32.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ model_main.c dpda_model.c fp32.c

$(BUILD)/make_cases: make_cases.c dpda_model.c fp32.c dpda_model.h fp32.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ make_cases.c dpda_model.c fp32.c -lm

$(BUILD)/fp32_check: fp32_check.c fp32.c fp32.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ fp32_check.c fp32.c

$(BUILD)/recip_range: recip_range.c fp32.c fp32.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ recip_range.c fp32.c

$(BUILD)/solver_range: solver_range.c dpda_model.c fp32.c dpda_model.h fp32.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ solver_range.c dpda_model.c fp32.c -lm

# Regenerate the inputs, then the expected results of every case
cases: $(BUILD)/make_cases
	for name in $(CASE_NAMES); do mkdir -p $(CASES)/$$name; done
	$(BUILD)/make_cases $(CASES)
	$(MAKE) expect

# Rewrite only the expected results from the committed inputs
expect: $(BUILD)/dpda_model
	for name in $(CASE_NAMES); do $(BUILD)/dpda_model $(CASES)/$$name || exit 1; done

check: $(BUILD)/fp32_check
	$(BUILD)/fp32_check

# Reciprocal of every positive normal pivot, about seven minutes
recip-range: $(BUILD)/recip_range
	$(BUILD)/recip_range

# Solver operands over 4,000 adversarial captures, about three minutes
SOLVER_CAPTURES ?= 4000
solver-range: $(BUILD)/solver_range
	$(BUILD)/solver_range $(SOLVER_CAPTURES)

clean:
	rm -rf $(BUILD)
