CI_OUT := build/ci

.PHONY: ci ci-tests ci-sweep ci-function ci-tile ci-top

# The top's part runs in a make of its own, which reads the tile's views once they exist: in one make
# the top's synthesis was first built without them and then again by the equivalence step. The kept
# proofs of the mutant survivors take about 25 minutes on one core, most of it the zero_above case, so
# they run beside the bench's sign-off items, the model's sweep and the tile's flow.
ci:
	$(MAKE) ci-tests
	$(MAKE) -j 4 mutant-proofs ci-function ci-sweep ci-tile
	$(MAKE) ci-top

# unit, model and arithmetic tests
ci-tests:
	python3 tests/unit/run_unit.py
	python3 tests/unit/run_solver.py
	$(MAKE) solver-mutations
	python3 tests/unit/run_tile_smoke.py
	python3 tests/unit/run_config_units.py
	$(MAKE) link-mutations
	$(MAKE) cfg-faults
	python3 tests/unit/run_top_path.py
	python3 tests/unit/run_engine_smoke.py
	python3 tests/model/test_model.py
	python3 tests/scripts/test_analysis.py
	python3 tests/scripts/test_handoff.py
	python3 scripts/reset_x.py
	python3 model/gen_tables.py --check

# the model's convergence sweep, about 800 cases
ci-sweep:
	python3 model/sweep.py -j 4

# the link's held-result cases against two deliberate mutations of its ready logic, each of which must
# fail the lk_in_ready check
.PHONY: link-mutations

link-mutations:
	@mkdir -p $(CI_OUT)
	@for patch in tests/cases/link/*.patch; do \
		log=$(CI_OUT)/$$(basename $$patch .patch).log; \
		if python3 tests/unit/run_config_units.py transfer --held-only --patch $$patch > $$log 2>&1; then \
			echo "$$patch: the mutated link passed"; exit 1; fi; \
		grep -q "FAIL lk_in_ready rises" $$log || { tail -5 $$log; echo "$$patch: no lk_in_ready failure"; exit 1; }; \
		echo "$$patch: caught,$$(grep -h ' checks, ' $$log)"; \
	done

# the two faults of the configuration handshake put back, each of which its unit bench must catch: status bit 0
# showing the request alone (a commit refused right after a read that shows pending clear) and the load request
# falling before ready rises (a ring reset across the end of an initialization clearing the held set)
.PHONY: cfg-faults

cfg-faults:
	@mkdir -p $(CI_OUT)
	@for case in "status_shows_request_only ring status poll: [1-9]" \
		"load_request_before_ready transfer held set cleared in [1-9]"; do \
		set -- $$case; name=$$1; bench=$$2; shift 2; log=$(CI_OUT)/$$name.log; \
		if python3 tests/unit/run_config_units.py $$bench --patch tests/cases/cfg/$$name.patch > $$log 2>&1; then \
			echo "$$name: the faulty unit passed"; exit 1; fi; \
		line=$$(grep -h "$$*" $$log) || { tail -5 $$log; echo "$$name: no '$$*'"; exit 1; }; \
		echo "$$name: caught:$$line,$$(grep -h ' checks, ' $$log)"; \
	done

# the solver's start on new terms, its bounds kept across steps, its halfway point that rounds back to I, the
# positive Vn of a start lowered to the ceiling that withholds the low bound, and the low bound withheld in
# iteration 0 on new terms, each taken out of a copy of the RTL, which the unit bench must fail at the first vector
# or update that hits the case (a low bound wrongly taken in iteration 0 shows in iteration 1)
.PHONY: solver-mutations

solver-mutations:
	@mkdir -p $(CI_OUT)
	@for case in "lane_ignores_fresh lane widen" \
		"string_clears_bounds string kept bound halves the step" \
		"string_no_escape string halfway point at I" \
		"lane_no_ceiling_over lane positive Vn over from a start at the ceiling" \
		"string_low_on_fresh string iteration 1 on new terms"; do \
		set -- $$case; name=$$1; bench=$$2; shift 2; log=$(CI_OUT)/$$name.log; \
		if python3 tests/unit/run_solver.py $$bench --patch tests/cases/solver/$$name.patch > $$log 2>&1; then \
			echo "$$name: the faulty unit passed"; exit 1; fi; \
		line=$$(grep -h "first failing" $$log | grep -F "$$*") || { tail -5 $$log; echo "$$name: no '$$*'"; exit 1; }; \
		echo "$$name: caught, $$line"; \
	done

# bench, mutants and coverage on the RTL
ci-function:
	signoff run signoff/pv_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pv_engine
	signoff run signoff/pv_tile.toml --only lock,design --out $(CI_OUT)/pv_tile

# the tile at full size to GDS, its equivalence, its gate (which judges the equivalence verdict as
# well), scan shift and early sign-off
ci-tile: tile-final tile-views tile-check tile-final-check
	-$(MAKE) tile-equivalence
	$(MAKE) tile-gate
	python3 scripts/scan_shift.py --level pv_tile
	signoff run signoff/pv_tile.toml --early $(TILE)/3_place.def --out $(CI_OUT)/pv_tile.early

# the top at full size to GDS, its equivalence, its gate, scan shift and early sign-off
ci-top: top-final top-check top-final-check
	-$(MAKE) top-equivalence
	$(MAKE) top-gate
	python3 scripts/scan_shift.py --level pv_engine
	signoff run signoff/pv_engine.toml --early $(TOP)/3_place.def --out $(CI_OUT)/pv_engine.early

# the SLVT share of each level's final layout, after the clock tree and the repairs that add fast cells,
# and the clock-gating share of the top's final netlist
.PHONY: tile-final-check top-final-check
tile-final-check: $(TILE)/6_final.def
	python3 scripts/slvt_share.py $< --lef $(TILE_LEFS)

top-final-check: $(TOP)/6_final.def $(TOP)/6_final.v
	python3 scripts/slvt_share.py $< --lef $(TOP_LEFS)
	python3 scripts/cg_share.py $(TOP)/6_final.v --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)

# floorplan, SLVT and clock-gating checks of the placed tile
.PHONY: tile-check
tile-check: $(TILE)/3_place.def
	python3 scripts/check_floorplan.py pv_tile $< --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_LEFS) \
		--layers $$(sed -n 's/^set signal_layers //p' $(TILE_FLOW)/setup.tcl)
	python3 scripts/slvt_share.py $< --lef $(TILE_LEFS)
	python3 scripts/cg_share.py $(TILE)/1_synth.v --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_LEFS)
