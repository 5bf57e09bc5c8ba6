Mutant survivors
================

The sign-off's mutant check passes at both levels, with survivors that it
lists as notes. Each was traced to the netlist cell that the check mutates
(its ``mutants/mutated.v``, where switch N is ``on[N]``) and run against the
bench with that switch set. The text that the check prints names the first
source span of a multiplexer, which is not always the branch that it changes.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant as printed
     - Cell changed
     - Verdict
   * - ``coucal_pcl`` 94
     - ``u_dispatch.g_bank[0].issue`` stuck at 1 as the load condition of
       ``issued_lookup``
     - bank 0's probe lookup register loads in every cycle
     - Equivalent while ``scan_en`` is low. The value reaches one register,
       a probe queue entry, whose clock gate opens only on a push, and a push
       in cycle c carries the lookup that was issued in cycle c-2 in both
       designs. With ``scan_en`` high the gates open, which the check's
       proof allows and the functional modes do not.
   * - ``coucal_pcl`` 101
     - ``u_bist.element[0]`` stuck at 0 in ``if (word_finished)``
     - the hold path of ``else if (marching)``, so bit 0 of the March
       element clears while the engine is idle
     - Equivalent. The element is odd while idle only after an abort in
       element 1, 3 or 5, and the only ways on from there (a start edge or a
       reset) set it to 0 before the march resumes. While idle the element
       reaches the memories only through multiplexers that select the
       lookup path.
   * - ``probe_bank`` 16
     - ``|matched_hit`` stuck at 1, in the logic of ``resp_rule``
     - ``resp_rule`` carries way 0's rule ID in cycles without a hit
     - Not shown at the top's ports. The tracker ranks a response by hit,
       priority and rule, so a miss with a rule ID never wins over an empty
       entry. Only the bank's ``resp_rule`` pin shows it.
   * - ``probe_bank`` 26
     - ``u_mbist.mem_value`` stuck at 0
     - the bank's BIST writes and expects zeros in every element
     - Killed since 1f56e34. The bench run ``bist_fault`` gives way 1's rule
       memory of ``u_bank0`` a cell stuck at 0 through the project's own
       memory model, and BIST must report exactly that memory as failing.
       With the mutant no memory fails.
   * - ``probe_bank`` 90
     - the reset value of ``command_readback`` inverted
     - the next state of ``command_readback`` outside reset, which toggles
       while idle
     - Equivalent in use. Every reader is qualified by ``table_access``, in
       the cycle after a command claim, when the register holds the
       request's value again unless a second command follows at once, which
       the AXI target never sends.

Two further tests were written and withdrawn. One held memory cells stuck
through a module bound to each memory model, and caught 26 and hand-made
mutants that drop a March element or the fail bits. The other checked
every bank response through a module bound to ``probe_bank``, and caught 16.
The sign-off's design check fails a bench that reaches inside the design
(``bench/inside: 4 places where the bench reaches inside the design``), so
neither can stand in the bench. The memory models of ``tb/memories`` now
take a fault chosen by plusarg from outside the design, so the bench reaches
no further than the models. ``make bench-faults`` runs 15 such faults (stuck
at 0 and 1, transition, address decoder and coupling, in a trie, a rule and a
port memory), and ``scripts/bist_gates.sh --faults`` runs them on the routed
netlists, each reported for exactly its memory through the TAP.

Runs: top function check of 53118ae (``build/signoff/s20.top.function``,
mutants 2 of 2 items passed, survivors 94 and 101; 101 was numbered 102
before the MBIST engine's start register lost its reset multiplexer); bank
function check of 53118ae (``build/signoff/s20.bank.function``: lock,
design, bench, mutants and coverage passed, survivors 16 and 90); the
withdrawn tests in scratch builds against each check's ``mutated.v``.
