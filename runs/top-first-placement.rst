Top: first placement
====================

The first placement of ``coucal_pcl`` on the designed strip (core 155.358 x
735.210 um) missed the placement target of -42 ps by a wide margin:

.. code-block:: text

   Cells 33932 (5594 scan flops, 8 clock gates), LVT 11044, RVT 17492, SLVT 5396 (15.9%)
   Setup WNS -247.3 ps, TNS -10151 ps

Every one of the worst paths started at ``u_axi.access_bank`` and ended at
``u_axi.reply_data``: 14 logic levels plus about 180 ps of repeaters. The AXI
target selected one of the four banks' configuration replies by the bank
index of the access, after the replies had crossed the strip from the channel
registers above each bank.

The RTL now registers the replies next to the target before they are used.
Only one bank access is outstanding at a time, so the four replies are ORed,
each gated by its own done pulse, with no dependence on the bank index. A bank
access takes one cycle more, which no figure of the specification depends on.
The testbench passed all ten runs after the change.

Port paths had at least 412 ps of slack. Most of the 36 minutes of this run
went into buffering ``scan_en`` to its 5,594 pins during timing-driven global
placement.

Two figures stand over the plan here. The top holds about 33,900 cells
against the estimate of 16,000, mostly in the tracker's 32 entries, each with
its own comparator and merge selector, and the strip comes out at 4.67:1
rather than 5:1, because the bank is 88.6 um tall rather than about 94 um.
