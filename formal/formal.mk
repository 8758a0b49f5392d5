# FORMAL COMPARISON WITH RELEASE 1.0
# Each harness sets a module of the released commit beside its replacement. The released modules are written
# under build/ at run time, renamed with _old, so no copy of them is kept in the tree.
FORMAL_REFERENCE := c0cf6b3
FORMAL_DIR       := build/formal
FORMAL_OLD       := force_delay_line flag_delay_line target_broadcast tile_column

# A proof task must pass. A fault task runs a broken copy of the new module and must fail, and so must
# config.short_reset, which allows a one-cycle reset.
FORMAL_RUNS := line_buffer.prove flag_line.prove broadcast.prove config.prove \
               line_buffer.fault flag_line.fault broadcast.fault config.fault config.short_reset

.PHONY: equal-old

equal-old: $(FORMAL_RUNS:%=$(FORMAL_DIR)/%.result)
	@passed=0; failed=0; \
	for result in $^; do \
	  cat $$result; \
	  if grep -q '^as expected' $$result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(FORMAL_DIR)/sources.done: FORCE
	rm -rf $(FORMAL_DIR)/old $(FORMAL_DIR)/fault
	formal/extract_old.sh $(FORMAL_REFERENCE) $(FORMAL_DIR)/old $(FORMAL_OLD)
	formal/make_faults.sh $(FORMAL_DIR)/fault
	touch $@

$(FORMAL_DIR)/%.result: $(FORMAL_DIR)/sources.done FORCE
	@check=$(basename $*); task=$(subst .,,$(suffix $*)); run=$(FORMAL_DIR)/$${check}_$$task; \
	expected=PASS; test $$task = prove || expected=FAIL; \
	sby -f -d $$run formal/$$check.sby $$task > $$run.log 2>&1; \
	status=$$(cat $$run/status 2>/dev/null | cut -d' ' -f1); \
	seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$run.log); \
	if [ "$$status" = $$expected ]; then verdict="as expected"; else verdict="NOT AS EXPECTED"; fi; \
	echo "$$verdict: $$check $$task $${status:-ERROR} in $${seconds:-?} s" > $@
