Release 1.0
===========

Release 1.0 is commit b27c61a. It was built from a clean clone of that
commit, with ``build/`` linked to an empty folder, by ``make signoff
SIGNOFF_RELEASE=1``, which applies the release bars to both levels' sign-off
runs, and by ``make views`` once the top's final database was written. The
design is not signed off: the top and the project's own checks leave the
items below open.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Open
   * - ``probe_bank``
     - SIGNOFF FAIL (28 checks pass)
     - gatesim
   * - ``coucal_pcl``
     - SIGNOFF FAIL (27 checks pass)
     - slack, electrical, levels

The bank's gate-level bench failed its BIST fault run on both netlists:

.. code-block:: text

   FAIL  gatesim      20 of 22 items passed, 1413 s
   coucal_tb: BIST requested at cycle 1568, fail bits 000200 expected
   ERROR cycle 23061: fail bit 9 is 0, expected 1

The fault model selects its memory by a part of the instance path
(``u_bank0.u_match.u_rule_way1``). The sign-off command's gate-level bench
of the bank renames the partition's memories (``u_u_match.u_rule_way1``), so
no memory took the fault. The run had been added to the bench after the
bank's last whole sign-off run, and so was first run here at the bank. The
model now takes ``*`` for any text and the run selects
``u_bank0.*u_rule_way1`` (cc68010). With that commit, the release bars on
this release's bank database gave SIGNOFF PASS, 29 checks passing.

At the top, slack and electrical are the open items of ``signoff/pending``
with the same figures: setup -44.3 ps at the slow corner (262 endpoints),
hold -35.7 ps at the fast corner (74 endpoints), shift input hold -15.0 ps
and 10 slew pins at the slow corner (``place15863/A`` 0.3624 ns). ``levels``
failed only because the bank's report of this run says FAIL:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail probe_bank: build/signoff/probe_bank/report.json says FAIL
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL coucal_pcl (not signed off): 27 passed; failed: slack, electrical, levels

The top was not judged again at cc68010, so its ``levels`` check was not
rerun against the passing bank report.

Own checks
----------

``make signoff`` ended with 11 steps passed and 4 failed: the two sign-off
runs above, flat timing at the top and the bank's IR share. Every figure
equals that of the runs the README quotes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset (Icarus)
     - pass
   * - Bank and top floorplan checks
     - pass
   * - Scan shift, bank and top netlists
     - pass; 18,633 flops in 16 chains of 1,164 to 1,167
   * - BIST through the TAP on the routed netlists
     - pass; 20,508 cycles, no memory failing
   * - Flat timing, bank
     - pass
   * - Flat timing, top
     - FLAT FAIL; setup -44.3 ps (slow), hold -35.7 ps (fast); port register skew on ``clk`` 33.7 ps (slow) and 35.8 ps (fast) against 41.7 ps
   * - IR at 1.25 times the BIST load, bank
     - IR FAIL; 0.973% VDD, 0.841% VSS against 0.75%
   * - IR at 1.25 times the BIST load, top and in all
     - pass; top 0.742% and 0.906% against 2.25%, in all 1.715% and 1.747% against 3%

Figures against the README
--------------------------

Both levels' ``record`` checks passed, so every figure that
``runs/signoff.csv`` holds was reproduced. Against the whole runs whose
figures the README quotes (the bank of 02ac1dc, the top of c8ab365), 134 top
figures and 107 bank figures were compared. At the top only the power (181.953
against 181.959 mW), the sign-off drop (8.073 against 8.074 mV) and the RTL
simulation time differ. At the bank the power differs by less than 0.01%,
the drop by 2 uV, and two figures changed with the bench since 02ac1dc: the
mutants killed (96.7% against 93.3%, since the fault run kills survivor 26)
and the shortest BIST run (20,507 cycles in the fault run). The top's
detailed route repeated the first run exactly: the same violation count in
every iteration, 0 at the end, and 632,690 um of wire.

``make views`` built and read back every view of both levels (check PASS,
14 minutes, beside the top's sign-off run).

Run times
---------

The machine has 15 cores. The bank was built at 4 threads, the top at 8 and
its detailed route at 14. Other runs shared the machine for most of the
bank's flow and of the top's flow, which took 222 minutes against about 150
alone (global placement 23 against 12 minutes, the clock step 25 against 16,
global routing 51 against 31, detailed routing 99 against 74).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Bank to GDS and views
     - 110 min
   * - Bank sign-off, release bars (4 cores, beside the top's flow)
     - 28 min
   * - Top to GDS (beside other runs until its detailed route)
     - 222 min
   * - Top sign-off, release bars (12 cores)
     - 44 min
   * - Hand-off views (beside the top's sign-off)
     - 14 min
   * - Own checks, in four groups side by side
     - 25 min
   * - ``make signoff`` in all
     - 6 h 44 min

Not closed
----------

Every row of ``signoff/pending`` at the release commit stays open:

- top slack (setup -44.3 ps, hold -35.7 ps, shift input hold -15.0 ps);
- top electrical (10 slew pins at the slow corner);
- flat timing across the hierarchy, with the same misses;
- the bank's share of the drop at 1.25 times the BIST load (0.973% VDD and
  0.841% VSS against 0.75%);
- the bank's routed utilization (57.7% against 54% at the floorplan).

The bank's gate-level fault run failed at the release commit and passes from
cc68010. The routed ECO is not part of this release. Its later run along the
flow's guides is recorded in runs/top-eco-guides.
