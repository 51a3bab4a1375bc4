# Samoa-RCE full sign-off run

.PHONY: signoff

# Rebuild to GDS and run sign-off and the own checks however dirty the design is; any miss fails the run at the end
SIGNOFF_OUT = build/signoff/full
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_CHECKS = flow-check util-check slvt-check views views-check clock-check scan-flush reset-xcheck

signoff:
	@status=0; failed=""; \
	if ! $(MAKE) --no-print-directory flow-final; then status=1; failed="$$failed flow"; fi; \
	if ! signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); then status=1; failed="$$failed signoff"; fi; \
	for check in $(SIGNOFF_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check CLOCK_CHECK_DB=$(FINAL_DB) FLUSH_DB=$(FINAL_DB) PLACED_CHECK_DB=$(FLOW_RESULTS)/3_place.odb \
      CHECK_SPEF_SS=$(VIEWS_OUT)/samoa_rce_SS.spef CHECK_SPEF_TT=$(VIEWS_OUT)/samoa_rce_TT.spef CHECK_SPEF_FF=$(VIEWS_OUT)/samoa_rce_FF.spef; then \
	    status=1; failed="$$failed $$check"; \
	  fi; \
	done; \
	echo "signoff: $$([[ $$status == 0 ]] && echo PASS || echo "FAIL in$$failed")"; \
	exit $$status
