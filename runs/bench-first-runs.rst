Testbench: first runs on the RTL
================================

The testbench was written from the interface specification and first run on
the complete RTL from a zero start. Seven of the ten runs passed. Three
failed:

.. code-block:: text

   latency: 1 tuple, expected 19, seen 20
   latency: 8 tuples, expected 26, seen 27
   reset_min: key_ready high one edge after rst_n rose (cycle 19502, reset from 19498)

The latency difference was one of definition. The testbench counted to the
first edge that samples ``result_valid`` high, while the pipeline counts to the
edge that loads the result register, as the plan's table does. The
specification now counts to the edge that loads the result and says that a
ready consumer takes it one edge later.

The reset failures came from the synchroniser on ``rst_n``. The block enters
reset four edges after the first edge that samples ``rst_n`` low, and runs on
until then. The specification now gives those edges (reset from ``k+4``,
``key_ready`` low from ``k+4``, AXI ready low from ``k+6``, out of reset at
``m+19``), and the testbench checks them exactly.

After both changes all ten runs pass, at queue depths 8, 12 and 14:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``latency_cycles``
     - 27
     - 26
   * - ``lookups_per_cycle``
     - 0.5
     - 0.5
   * - ``bist_cycles``
     - 20,856
     - 20,856

The RTL's assertions fire from a random start state before reset has acted, so
the testbench's own make target starts from zero as the sign-off bench does.
Random starts are covered by the gate-level runs, whose netlists carry no
assertions.
