# Sign-off of every level from a clean checkout (make signoff)

SIGNOFF_OUT := build/signoff
SIGNOFF_PARTITIONS := mdu_port_ew mdu_port_ns
SIGNOFF_SCRIPTS := scan-shift shift-ir flat-timing targets-mdu_port_ew targets-mdu_port_ns targets-tonalite_mdu

# One result file a check, build or script, holding PASS or FAIL and a line
# of its log, which is kept beside it: the last line, or on a failure the
# first line that starts with FAIL, if there is one. A script or build passes
# on exit 0, the command only on SIGNOFF PASS (OPEN and PARTIAL also exit 0).
# A result that was never written counts as a failure.
define signoff_item
	@mkdir -p $(SIGNOFF_OUT)/results $(SIGNOFF_OUT)/logs
	@echo "signoff: $(notdir $@) started"
	@log=$(SIGNOFF_OUT)/logs/$(notdir $@).log; \
	if ( $(1) ) > $$log 2>&1 && { [ "$(2)" != command ] || [ "$$(tail -1 $$log)" = "SIGNOFF PASS" ]; }; then \
	  echo "PASS $$(tail -1 $$log)" > $@; \
	else \
	  echo "FAIL $$(grep -m 1 '^FAIL' $$log || tail -1 $$log)" > $@; \
	fi
	@echo "signoff: $(notdir $@) $$(cat $@)"
endef

# Builds, one item a level
# Partitions to GDS through the ECO, then sign-off's extraction of that
# layout, on which the patch stage mends the last slew and hold misses, and
# the final stage and views again. The top then goes to GDS on those views,
# through its own ECO. Each level's final target also writes its hand-off
# views into build/LEVEL/views. A level whose build stops fails its item,
# and so do its sign-off and every item that needs it; the other levels go
# on. The top is built only on two partitions whose builds passed.
# The routers repeat exactly only at a fixed thread count, so each build
# runs at the count of its recorded run: the partitions and their patch at 4
# threads (runs/fourteenth-pass.rst), the top at 12 with 16 rounds of
# detailed routing (the fourteenth pass's route stage).
SIGNOFF_THREADS := 4
SIGNOFF_PATCH_THREADS := 4
SIGNOFF_TOP := TOP_ECO=1 TOP_THREADS=12 TOP_ROUTE_ROUNDS=16
SIGNOFF_PATCH_mdu_port_ns :=
SIGNOFF_PATCH_mdu_port_ew := PATCH_SETUP_MARGIN=15
SIGNOFF_SHORT_mdu_port_ns := ns
SIGNOFF_SHORT_mdu_port_ew := ew
signoff_built = { for level in $(1); do \
  grep -q '^PASS' $(SIGNOFF_OUT)/results/build-$$level 2>/dev/null || { echo "the build of $$level did not pass"; exit 1; }; done; }

$(SIGNOFF_PARTITIONS:%=$(SIGNOFF_OUT)/results/build-%): $(SIGNOFF_OUT)/results/build-%: FORCE
	$(call signoff_item,$(MAKE) --no-print-directory final-$(SIGNOFF_SHORT_$*) ECO=1 THREADS=$(SIGNOFF_THREADS) \
	  && signoff run signoff/$*.toml --only parasitics --out $(SIGNOFF_OUT)/eco-$* \
	  && $(MAKE) --no-print-directory final-$(SIGNOFF_SHORT_$*) ECO=1 THREADS=$(SIGNOFF_PATCH_THREADS) PATCH=1 \
	       PATCH_PARASITICS=$(SIGNOFF_OUT)/eco-$*/parasitics $(SIGNOFF_PATCH_$*))

$(SIGNOFF_OUT)/results/build-tonalite_mdu: $(SIGNOFF_PARTITIONS:%=$(SIGNOFF_OUT)/results/build-%) FORCE
	$(call signoff_item,$(call signoff_built,$(SIGNOFF_PARTITIONS)) && $(MAKE) --no-print-directory final-top $(SIGNOFF_TOP))

.PHONY: signoff-build
signoff-build: $(SIGNOFF_OUT)/results/build-tonalite_mdu

# The command at every level, on a level whose build passed
# A partition's run comes before the top's, whose check 'levels' reads them.
$(SIGNOFF_OUT)/results/run-%: $(SIGNOFF_OUT)/results/build-% FORCE
	$(call signoff_item,$(call signoff_built,$*) && signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$*,command)

$(SIGNOFF_OUT)/results/run-tonalite_mdu: $(SIGNOFF_PARTITIONS:%=$(SIGNOFF_OUT)/results/run-%)

# The project's own scripts
# They run on the routed databases only, once every level's build passed.
# The scripts also take a placed level where no routed one exists, so a
# level without its final database fails the item here.
SIGNOFF_LEVELS := $(SIGNOFF_PARTITIONS) tonalite_mdu
signoff_unrouted = $(strip $(foreach level,$(SIGNOFF_LEVELS),$(if $(wildcard build/$(level)/6_final.odb),,$(level))))
signoff_routed = { $(call signoff_built,$(SIGNOFF_LEVELS)) && \
  { test -z "$(signoff_unrouted)" || { echo "no routed database of $(signoff_unrouted)"; false; }; }; }

$(SIGNOFF_OUT)/results/script-targets-%: FORCE
	$(call signoff_item,$(signoff_routed) && LEVEL=$* FINAL=1 PLACED_DB=build/$*/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_targets.tcl)

$(SIGNOFF_OUT)/results/script-%: FORCE
	$(call signoff_item,$(signoff_routed) && $(MAKE) --no-print-directory $*)

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_OUT)/results
	@$(MAKE) --no-print-directory -k $(SIGNOFF_OUT)/results/run-tonalite_mdu || true
	@for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory -k $(SIGNOFF_OUT)/results/script-$$script || true; \
	done
	@passed=0; failed=0; \
	for item in $(SIGNOFF_LEVELS:%=build-%) $(SIGNOFF_PARTITIONS:%=run-%) run-tonalite_mdu $(SIGNOFF_SCRIPTS:%=script-%); do \
	  result="$$(cat $(SIGNOFF_OUT)/results/$$item 2>/dev/null || echo 'FAIL no result')"; \
	  echo "$$item: $$result"; \
	  case "$$result" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "make signoff: $$passed passed, $$failed not passed"; \
	[ $$failed -eq 0 ]
