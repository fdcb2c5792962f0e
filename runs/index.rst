Runs
====

One row per flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner for hold, in ns, with
5% OCV and the clock uncertainty of the limits. Before the clock tree is
built, clocks are ideal and parasitics are placement estimates. From r02 on,
slack is sign-off's, with extracted parasitics, and hold is the worst of
the three corners (SS in r02, FF in r03 and r04). From r11 the slack is the
1 GHz grade's, at 1.000 ns. The RTL column gives the
queue depth or the frozen commit; r06 is the patched copy of release 1.1,
and from r08 the RTL is 1.1's, folded in at ec5f07d. Instances count
placed cells, taps and macros besides fill, and from r08 the cells alone.

=== ========== ======== ================== ====== ===== ====== ======== === =========== ========================
run date       RTL      stage reached      WNS    TNS   hold   overflow DRC core (um)   instances
=== ========== ======== ================== ====== ===== ====== ======== === =========== ========================
p01 2026-12-20 depth 24 detailed placement +0.119 0.000 +0.013 n/a      n/a 274.9x137.4 68,497 placed
p02 2026-12-20 depth 16 detailed placement +0.091 0.000 +0.013 n/a      n/a 272.1x135.8 65,518 placed
r01 2026-12-20 depth 16 global route       +0.005 0.000 +0.015 0        n/a 272.1x135.8 p02 with tree and repair
r02 2026-12-21 36d2687  GDS, sign-off      +0.062 0.000 +0.001 0        0   272.6x136.1 70,224 placed
r03 2026-12-21 eacd83f  GDS, sign-off      +0.019 0.000 +0.010 0        0   272.6x136.1 78,122 placed
r04 2026-12-21 eacd83f  GDS, sign-off      +0.047 0.000 +0.011 0        0   272.6x136.1 78,174 placed
r05 2026-12-21 eacd83f  GDS, sign-off      +0.047 0.000 +0.011 0        0   272.6x136.1 78,174 placed
r06 2026-12-22 1.1 ECO  ECO GDS, sign-off  +0.047 0.000 +0.011 0        0   272.6x136.1 78,248 placed
r07 2026-12-22 1.1 ECO  ECO GDS, sign-off  +0.048 0.000 +0.011 0        0   272.6x136.1 78,248 placed
r08 2026-12-22 ec5f07d  GDS, sign-off      +0.005 0.000 +0.006 0        0   272.6x136.1 63,161 cells
r09 2026-12-22 ec5f07d  GDS, sign-off      +0.005 0.000 +0.006 0        0   272.6x136.1 63,161 cells
r11 2026-12-23 2534021  GDS, sign-off      +0.022 0.000 +0.008 0        0   272.6x136.1 59,728 cells
r12 2026-12-23 3b7bad9  GDS, sign-off      +0.037 0.000 +0.008 0        0   272.6x136.1 60,020 cells
r13 2026-12-23 d037a65  GDS, sign-off      +0.042 0.000 +0.011 0        0   272.6x136.1 60,020 cells
r14 2026-12-23 fca640b  sign-off (r13 DB)  +0.042 0.000 +0.011 0        0   272.6x136.1 60,020 cells
r15 2026-12-23 7d7308f  sign-off (r13 DB)  +0.042 0.000 +0.011 0        0   272.6x136.1 60,020 cells
r16 2026-12-23 33f086e  GDS, sign-off      +0.042 0.000 +0.011 0        0   272.6x136.1 60,020 cells
r17 2026-12-24 f772210  GDS, sign-off      +0.032 0.000 +0.002 0        0   272.6x136.1 59,672 cells
=== ========== ======== ================== ====== ===== ====== ======== === =========== ========================

Records, one per run that decided something, beside this table:

- p01 and p02: first placement and the queue depth.
- r01: first clock tree and routing.
- r02: own clock trunk, scan chains, the first routed layout, sign-off in
  both modes and the ECO on the routed database.
- r03: the SHADOW_LOST clear, bounded and split clock leaves, scan port
  buffers and the hold margin, by make signoff from an empty build; the
  ECO completed on r02's database.
- r04: signal slew repaired at global route with a 30% margin, by make
  signoff from an empty build; signed off and released as 1.0; the ECO
  stage's slew repair, and its run on r04's database stopped for memory.
- r04, ECO: the ECO stage on r04's database to zero routing violations,
  and sign-off of its database.
- r05: the release's stage inputs built again from a clean checkout by
  make, with SIGNOFF PASS and r04's figures.
- r06: release 1.1, the power-on ECO on the 1.0 database by make signoff,
  with both configurations' sign-off, the frozen figures and the trials of
  the stage.
- r07: release 1.1 by make signoff from a fresh clone with an empty build,
  with both configurations' sign-off, the --release run and the views.
- r08: release 1.2, the chains stitched again by clock leaf and the hold
  margin by path class, with the measurement on a fresh build of 1.1 that
  set the margins, the before-and-after table and the setup loss by class.
- r09: release 1.2 by make signoff from a fresh clone with an empty build,
  with the --release run and the views, the same figures as r08.
- r10: release 1.2's databases of r08 timed at 1.000 ns by class, at every
  stage and corner, before any change for release 2.0 (no flow run).
- r11: first implementation at 1.000 ns, with the port and bank RTL changes
  and the flow's fixes; setup closed at both periods, sign-off failed on the
  reset copies' shared first stage, and one chain re-entered a leaf.
- r12: release 2.0 candidate at 3b7bad9 in a build of its own, with the
  reset copies as whole synchronizers, the leaf-preserving chain end and
  r11's region offsets; SIGNOFF PASS at 850 MHz, SIGNOFF OPEN at 1 GHz
  (the locked bench's credits run), the regions' spread failing.
- r13: release 2.0 by make signoff from a fresh clone with an empty build,
  the regions balanced on the routed database by threshold-voltage swaps
  (1.5 ps, the third attempt); a first final stage that wrote the database
  after extraction failed routing, DRC and LVS; SIGNOFF PASS at 850 MHz,
  with --release, and SIGNOFF OPEN at 1 GHz on the pending rows alone.
- r14: the credits run's ``request_pulse`` bound counted in clk_aon and
  clk_ic edges, with two bad copies and an audit of the bench's other
  bounds; r13's database signed off again in both configurations, every
  check passing but the lock, which fails on the corrected ``tb/`` until
  the locked copy is renewed.
- r15: ``tb/`` given back the locked text, since CI compares the lock, and
  the correction kept as a patch run on copies of the bench (make
  bench-next, grant-bound); r13's database signed off again: SIGNOFF PASS
  at 850 MHz, with --release, and SIGNOFF OPEN at 1 GHz on the pending
  rows of the locked bench's credits run.
- r16: release 2.1 by make signoff from a fresh clone with an empty build,
  after the locked copy took the corrected ``request_pulse`` bound:
  SIGNOFF PASS in both configurations and with --release in both, every
  figure equal to r13's, and the views with their check.
- r17: release 2.2, six RTL faults of 2.1 mended and laid out again from a
  fresh clone with an empty build: every check passed in both
  configurations but the record (1,324 excepted endpoints against 1,320),
  then SIGNOFF PASS in both with --record; hold at FF fell to +2.5 ps and
  setup at 1.000 ns to +32.0 ps.
- r18: release 2.3, two RTL faults of 2.2 mended (RSP-in credits across
  rst_ic_n and outside a session, the update rate beside clears) and laid
  out again from a fresh clone with an empty build: SIGNOFF PASS in both
  configurations with --record, and with --release; setup +214.5 and
  +38.5 ps, hold +4.4 ps at FF.
