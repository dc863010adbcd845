# CONTINUOUS INTEGRATION of release 1.3: the configuration read with the lock and design checks (the RTL and bench are
# release 1.2's, whose bench, coverage and mutants run in g1g-ci), the flow through placement on release 1.2's
# netlist with its floorplan check, the placed timing limit, the equivalence of the placed netlist with the RTL and
# the early sign-off of the placed DEF, and the committed abstract against release 1.1's. The steps are those of make r13-place, r13-placed-timing, r13-equiv and
# r13-early, with the grade's copies and netlist taken as they stand (grade_1g/grade.mk), since make ci builds them
# once and the grade's steps read them at the same time.
R13_CI_STEPS  := r13-ci-signoff r13-ci-place r13-ci-early r13-ci-placed-timing r13-ci-equiv r13-ci-abstract
R13_CI_PLACED  = -o $(R13_RESULTS)/3_place.def

.PHONY: r13-ci $(R13_CI_STEPS)
r13-ci: $(R13_CI_STEPS)

r13-ci-signoff: g1g-src
	$(ci_begin)
	signoff run $(R13_CONFIG) --only lock,design --out $(BUILD)/signoff/ci-1.3 -j $(SIGNOFF_JOBS)
	$(ci_end)

r13-ci-place: g1g-synth
	$(ci_begin)
	$(MAKE) --no-print-directory $(R13_VARS) $(G1G_CI_BUILT) place
	$(ci_end)

r13-ci-placed-timing: r13-ci-place
	$(ci_begin)
	$(MAKE) --no-print-directory $(R13_VARS) $(R13_CI_PLACED) PLACED_SETUP_LIMIT=$(G1G_PLACED_SETUP_LIMIT) placed-timing
	$(ci_end)

r13-ci-equiv: r13-ci-place
	$(ci_begin)
	$(MAKE) --no-print-directory $(R13_VARS) $(R13_CI_PLACED) equiv
	$(ci_end)

r13-ci-early: r13-ci-place
	$(ci_begin)
	$(MAKE) --no-print-directory $(R13_VARS) $(R13_CI_PLACED) early
	$(ci_end)

r13-ci-abstract:
	$(ci_begin)
	$(MAKE) --no-print-directory G1G_BUILD=$(R13_BUILD) G1G_LEF=r13/views/$(TOP).lef g1g-lef-compare
	$(ci_end)
