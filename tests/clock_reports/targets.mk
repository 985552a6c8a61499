# OWN CLOCK REPORTS
# Any database from the clock tree on. The SPEF of signoff's run is used only
# where its folder exists, and it must belong to that database.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/feedback_controller/parasitics
CLOCK_WORK := $(PROJECT_DIR)/build/clock_reports
CLOCK_REPORT = OPENROAD=$(OPENROAD) $(PYTHON) tests/clock_reports
CLOCK_INPUTS = --odb $(CLOCK_ODB) --work $(CLOCK_WORK) $(if $(wildcard $(CLOCK_SPEF_DIR)),--spef-dir $(CLOCK_SPEF_DIR))

.PHONY: lane-report clock-tree-report clock-reports-fault

lane-report:
	$(CLOCK_REPORT)/lane_report.py $(CLOCK_INPUTS)

clock-tree-report:
	$(CLOCK_REPORT)/clock_tree_report.py $(CLOCK_INPUTS)

# Each report must fail on a damaged copy, and its missed target must name the
# planted pin: four delay cells before one capture flop of lane 0, and three
# before the clock pin of one SRAM. The copies are timed with placement
# parasitics, since no SPEF holds the planted nets.
clock-reports-fault:
	for fault in lane_report:late-capture clock_tree_report:late-sram-clock; do \
		script=$${fault%%:*}; name=$${fault#*:}; copy=$(CLOCK_WORK)/fault-$$name; \
		$(CLOCK_REPORT)/$$script.py --odb $(CLOCK_ODB) --work $(CLOCK_WORK) --plant $$name --write $$copy.odb || exit 1; \
		if $(CLOCK_REPORT)/$$script.py --odb $$copy.odb --work $(CLOCK_WORK)/fault > $$copy.report; then \
			echo "$$script passed the $$name fault"; exit 1; \
		fi; \
		grep "^missed:" $$copy.report | grep -F -f $$copy.pin || { echo "$$script did not name the planted pin"; tail -3 $$copy.report; exit 1; }; \
		tail -1 $$copy.report; \
	done
