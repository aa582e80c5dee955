# Command lines of the layout tool for the stages after placement

# Spare cells, clock tree, routing, the final layout and the changes on it
$(BUILD)/spares.odb: $(BUILD)/stamp/spares | $(BUILD)/place.odb
	$(LAYOUT_RUN) flow/hre/spares.tcl > $(BUILD)/spares.log 2>&1 || { tail -20 $(BUILD)/spares.log; exit 1; }
	grep -E '^spares:' $(BUILD)/spares.log

$(BUILD)/4_cts.odb: $(BUILD)/stamp/cts | $(BUILD)/spares.odb
	$(LAYOUT_RUN) flow/hre/cts.tcl > $(BUILD)/4_cts.log 2>&1 || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	grep -E '^cts:|^worst slack|^tns' $(BUILD)/4_cts.log

$(BUILD)/5_route.odb: $(BUILD)/stamp/route | $(BUILD)/4_cts.odb
	$(LAYOUT_RUN) flow/hre/route.tcl > $(BUILD)/5_route.log 2>&1 || { tail -20 $(BUILD)/5_route.log; exit 1; }
	grep -E '^route:|^worst slack|GRT-9010' $(BUILD)/5_route.log

$(BUILD)/6_final.odb: $(BUILD)/stamp/final | $(BUILD)/5_route.odb
	$(LAYOUT_RUN) flow/hre/finish.tcl > $(BUILD)/6_final.log 2>&1 || { tail -20 $(BUILD)/6_final.log; exit 1; }

# Views, one session a corner, each with both grades
$(BUILD)/views/$(TOP).lef: $(BUILD)/stamp/views | $(VIEW_LAYOUT)
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner VIEW_GRADES='$(VIEW_GRADES)' VIEW_DB=$(VIEW_LAYOUT) $(LAYOUT_RUN) flow/hre/views.tcl \
			> $(BUILD)/views.$$corner.log 2>&1 || { tail -20 $(BUILD)/views.$$corner.log; exit 1; }; \
	done

# Timing ECO on the final layout, with sign-off's parasitics where they are named
$(BUILD)/7_eco.odb: $(BUILD)/stamp/eco | $(BUILD)/6_final.odb
	ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
		$(LAYOUT_RUN) flow/hre/eco.tcl > $(BUILD)/7_eco.log 2>&1 || { tail -20 $(BUILD)/7_eco.log; exit 1; }
	grep -E '^7_eco:|^worst slack|^tns' $(BUILD)/7_eco.log

# Sizing recovery on the layout after the timing ECO
$(BUILD)/8_recover.odb: $(BUILD)/stamp/recover | $(BUILD)/7_eco.odb
	ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
		$(LAYOUT_RUN) flow/hre/recover.tcl > $(BUILD)/8_recover.log 2>&1 || { tail -20 $(BUILD)/8_recover.log; exit 1; }
	grep -E '^8_recover:|^worst slack|^tns' $(BUILD)/8_recover.log

# Insertion delay, skew and trunk report of clk_core, and once with its targets tightened below the tree
CLOCK_RUN = CLOCK_REPORT_LAYOUT=$(CLOCK_LAYOUT) CLOCK_REPORT_SDC=$(SDC_FUNC) CLOCK_REPORT_SPEF=$(CLOCK_SPEF) \
	$(LAYPNR) -threads $(THREADS) -exit scripts/clock_report.tcl

clock-report-tightened: $(CLOCK_LAYOUT)
	! CLOCK_INSERTION_LIMIT=2.0 CLOCK_SKEW_LIMIT=0.1 CLOCK_RAM_LEAD=0.5 $(CLOCK_RUN) > $(BUILD)/clock_report.tightened.log 2>&1
	grep -E '^FAIL' $(BUILD)/clock_report.tightened.log
