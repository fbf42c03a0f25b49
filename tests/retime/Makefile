# The era pulse's retiming in the classifier, proven equal to the compare that it replaced (prove.sh), and the same
# proof seen to fail on a copy whose pulse fires one count early.
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/retime
RTL := $(ROOT)/rtl/tmu_classifier.sv

.PHONY: run bad

run:
	./prove.sh $(RTL) $(BUILD)/crossing.log

bad:
	@mkdir -p $(BUILD)
	sed "s/crossing_next = take & (count_next == 10'h3ff)/crossing_next = take \& (count_next == 10'h3fe)/" $(RTL) > $(BUILD)/bad_classifier.sv
	@! cmp -s $(RTL) $(BUILD)/bad_classifier.sv || { echo "FAIL retime-bad: the copy is not changed"; exit 1; }
	@if ./prove.sh $(BUILD)/bad_classifier.sv $(BUILD)/crossing_bad.log > /dev/null; then \
	  echo "FAIL retime-bad: the proof passed on a pulse one count early"; exit 1; \
	else echo "PASS retime-bad: the proof fails on a pulse one count early"; fi
