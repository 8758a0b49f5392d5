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

# $(call formal_run,CHECK.TASK) runs one task and writes its verdict. A task named fault or short_reset must fail,
# any other must pass. A run that ends in an error or a timeout is never as expected.
define formal_run
@check=$(basename $(1)); task=$(subst .,,$(suffix $(1))); run=$(FORMAL_DIR)/$${check}_$$task; \
expected=PASS; case $$task in fault|short_reset) expected=FAIL;; esac; \
sby -f -d $$run formal/$$check.sby $$task > $$run.log 2>&1; \
status=$$(cat $$run/status 2>/dev/null | cut -d' ' -f1); \
seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$run.log); \
if [ "$$status" = $$expected ]; then verdict="as expected"; else verdict="NOT AS EXPECTED"; fi; \
echo "$$verdict: $$check $$task $${status:-ERROR} in $${seconds:-?} s" > $(FORMAL_DIR)/$(1).result
endef

# $(call formal_count,RESULTS)
define formal_count
@passed=0; failed=0; \
for result in $(1); do \
  cat $$result; \
  if grep -q '^as expected' $$result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: equal-old mutant-proofs

equal-old: $(FORMAL_RUNS:%=$(FORMAL_DIR)/%.result)
	$(call formal_count,$^)

$(FORMAL_DIR)/sources.done: FORCE
	rm -rf $(FORMAL_DIR)/old $(FORMAL_DIR)/fault
	formal/extract_old.sh $(FORMAL_REFERENCE) $(FORMAL_DIR)/old $(FORMAL_OLD)
	formal/make_faults.sh $(FORMAL_DIR)/fault
	touch $@

$(FORMAL_DIR)/%.result: $(FORMAL_DIR)/sources.done FORCE
	$(call formal_run,$*)

# SURVIVING MUTANTS OF THE TOP
# The survivors of the top's mutant check are written under build/ at run time as copies of their modules with
# the suffix _mutant. mutant_config.short_reset, which allows a one-cycle reset, and tile_pair.fault, whose
# target ports differ in every cycle, must fail. The cover run tile_pair.reach must reach a valid term.
MUTANT_RUNS := mutant_config.short_reset mutant_config.prove mutant_target.prove tile_pair.stage_gates \
               tile_pair.target tile_pair.config tile_pair.fault tile_pair.reach

mutant-proofs: $(MUTANT_RUNS:%=$(FORMAL_DIR)/%.mutant)
	$(call formal_count,$(^:.mutant=.result))

$(FORMAL_DIR)/mutants.done: FORCE
	rm -rf $(FORMAL_DIR)/mutant
	formal/make_mutants.sh $(FORMAL_DIR)/mutant
	touch $@

$(FORMAL_DIR)/%.mutant: $(FORMAL_DIR)/mutants.done FORCE
	$(call formal_run,$*)
