# Proofs for mutant 13 of the sign-off mutation run, the record packer's
# load gate always enabled (make mutant13). The tasks of tools/mutant13.sby
# run on the RTL in MUTANT13_RTL. hold, equiv and reach must pass, and the
# three runs with an assumption taken away must each end on a
# counterexample, so that an undecided or crashed run fails the target.

MUTANT13_RTL     ?= rtl/3.1
MUTANT13_DIR     ?= $(BUILD)/mutant13/$(notdir $(MUTANT13_RTL))
MUTANT13_TIMEOUT ?= 1800
MUTANT13_PASS    := hold equiv reach
MUTANT13_FAIL    := hold_unspaced equiv_hold_free equiv_scan_free

# the FIFO's SRAM wrapper and the widths of its address and of fifo_count
MUTANT13_SRAM      = $(shell sed -n 's/^ *\(fex_sram_[0-9a-z]*\) u_sram.*/\1/p' $(MUTANT13_RTL)/fex_output_fifo.sv)
MUTANT13_ADDR_MSB  = $(shell sed -n 's/.*input *logic *\[\([0-9]*\):0\] *addr,.*/\1/p' $(MUTANT13_RTL)/$(MUTANT13_SRAM).sv)
MUTANT13_COUNT_MSB = $(shell sed -n 's/.*output *logic *\[\([0-9]*\):0\] *fifo_count,.*/\1/p' $(MUTANT13_RTL)/fex_output_fifo.sv)

.PHONY: mutant13

mutant13:
	@command -v sby > /dev/null || { echo "mutant13 FAIL: sby is not installed"; exit 1; }
	@test -n "$(MUTANT13_SRAM)" && test -n "$(MUTANT13_ADDR_MSB)" && test -n "$(MUTANT13_COUNT_MSB)" \
	  || { echo "mutant13 FAIL: no SRAM wrapper, address or fifo_count width found in $(MUTANT13_RTL)"; exit 1; }
	@mkdir -p $(MUTANT13_DIR)
	@sed -e 's|@RTL@|$(CURDIR)/$(MUTANT13_RTL)|' -e 's|@TB@|$(CURDIR)/tb|' -e 's|@SRAM@|$(MUTANT13_SRAM)|g' \
	  -e 's|@ADDR_MSB@|$(MUTANT13_ADDR_MSB)|' -e 's|@COUNT_MSB@|$(MUTANT13_COUNT_MSB)|' \
	  tools/mutant13.sby > $(MUTANT13_DIR)/mutant13.sby
	@echo "mutant13: $(MUTANT13_RTL), $(MUTANT13_SRAM), address [$(MUTANT13_ADDR_MSB):0], fifo_count [$(MUTANT13_COUNT_MSB):0]"
	@good=0; bad=0; \
	for task in $(MUTANT13_PASS) $(MUTANT13_FAIL); do \
	  case " $(MUTANT13_PASS) " in *" $$task "*) want=PASS;; *) want=FAIL;; esac; \
	  start=$$(date +%s); \
	  TMPDIR=/tmp timeout $(MUTANT13_TIMEOUT) sby -f --prefix $(MUTANT13_DIR)/run $(MUTANT13_DIR)/mutant13.sby $$task \
	    > $(MUTANT13_DIR)/$$task.log 2>&1; \
	  got=$$(sed -n 's/.*\] DONE (\([A-Z]*\), rc=.*/\1/p' $(MUTANT13_DIR)/$$task.log | tail -n 1); \
	  if [ "$$got" = "$$want" ]; then good=$$((good + 1)); verdict=ok; else bad=$$((bad + 1)); verdict=WRONG; fi; \
	  printf '%-16s %-7s must be %-4s %-5s %5d s\n' $$task "$${got:-NONE}" $$want $$verdict $$(( $$(date +%s) - start )); \
	  grep -E 'summary: +(failed assertion|reached cover|successful proof|engine_0 \(.*\) returned)' $(MUTANT13_DIR)/$$task.log \
	    | sed 's/^.*summary: */    /'; \
	done; \
	echo "$$good tasks ended as they must, $$bad did not"; \
	[ $$bad -eq 0 ]
