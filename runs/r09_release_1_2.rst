r09: release 1.2 from a fresh clone
===================================

Run r09 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` at commit
3ab08ea in a fresh clone (``/var/tmp/rel/main``) with an empty ``build/``,
the specification's lock beside it. It built release 1.2 from the RTL,
signed it off and ran every own check, in 89 minutes on 8 threads, with
little else running on the machine. The ECO stage was not needed,
since the full flow left no hold or setup miss.

Result
------

::

  SIGNOFF PASS merano_snp: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
  N/A   record       18 figures were written to runs/signoff.csv, not compared

Every one of sign-off's 110 figures equals r08's but the RTL simulation's
run time, so r08's record, its tables and the README's figures stand for
r09. The tree stage reordered the chains and inserted the same 644 hold
buffers, global route 24 more, and detailed routing ended with 0
violations.

The own checks, the chain check on the tree stage's database with its five
bad copies and the hold-buffer count passed as in r08::

  clock_insertion/SS PASS 292.7 ps over flops and SRAM pins (limit 350)
  clock_skew/SS    PASS 61.7 ps over flops and SRAM pins, held (flops only 61.1 ps, limit 80)
  gate_arrival/FF  PASS 21.2 ps across 5 regional gate clock pins (limit 30)
  gating_share     PASS 92.7% (8546 of 9221 clk_ic flops behind a gate, limit 92%)
  vt_mix           PASS SLVT 8.5% (5398 of 63161 cells, limit 35%)
  scan_shift       PASS 10 chains, 9427 flops [6_final.v]
  chains_leaf_once PASS cross-leaf hops 0:71 1:70 2:72 3:71 4:48 5:48 6:48 7:35 8:15 9:3 [6_final.odb]
  chains_balance   PASS lengths u_icg_north.u_icg 960/961/961 [6_final.odb]
  check-chains: the copy chains_leaf_reentered must fail chains_leaf_once
  RESULT hold_buffers PASS 668 hold buffers of 63161 cells

With the recorded rows committed (e7759b9, records only), ``signoff run
signoff/merano_snp.toml --release`` in the same clone gave::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 148 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 12 min 37 s.

Views
-----

``make views -j3`` in the same clone, from r09's final database and against
its sign-off run, took 8 min 17 s beside the release run. Every view was
written, the check passed all 37 items, the abstract matches release 1.1's
table, and the check's own test rejected the LEF with two pins swapped
(also against 1.1's table) and the TT model with an edited arc::

  RESULT lef_release PASS outline 276.983 BY 140.652 ; and 481 pins equal
  PASS LEF obstructions cover M1 to M7, 14% of M8 and nothing on M9
  PASS timing SS RSP in: clock to output 1 worst -0.0 ps, hold 57 worst +0.0 ps, setup 57 worst -0.0 ps, within 2 ps
  check_views: all passed
  FAIL LEF against release 1.1: pin upd_valid has other shapes or attributes
  views-check-selftest: both copies were rejected

The models carry ``clk_ic`` insertion of 207.8 to 292.1 ps at SS, 162.0 to
231.2 at TT and 135.3 to 199.0 at FF as their clock tree path arcs.

Not checked
-----------

- CI ran at e1e33ed and at 9080ba2 (5 passed each), not at 3ab08ea itself;
  the commits between change records and documents only.
- The integration notes' figures were taken on r08's database, which r09
  reproduced; they were not read again on r09's.
