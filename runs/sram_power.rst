SRAM power counted once
=======================

Sign-off adds a configuration's ``power.macro_mw`` to the power that a
macro's Liberty view gives at the workload, and does not replace it. The
partition's configurations set ``macro_mw.fakeram_256x64 = 3.0``, so each SRAM
was drawn at its view's 2.979 mW plus 3 mW, 5.98 mW in all, against the
3 mW that the Specification takes (Power and IR drop). The four SRAMs gave
23.9 mW of the partition's 36.95 mW, and about 191 mW of the block's 355 mW.

The view charges 1.345 pJ to each clock edge, rising and falling, so at
1.06 GHz an SRAM takes 2.850 mW internal power and 129 uW of leakage whatever
it reads or writes. The earlier estimate of 1.6 mW counted one edge a cycle.
Both configurations now set ``macro_mw`` to the remaining 0.021 mW, and
``make targets`` fails when an SRAM's view power plus ``macro_mw`` is more
than 1% from 3 mW (``sram_power``, seen to fail at 5.979 mW on the old
setting).

Partition
---------

Power and drop of the frozen partition's routed layout, ``signoff run
signoff/lane_module.toml --only power,ir``, with the old and the new setting
(the routed layout rebuilt from commit 8189661).
The SRAM lines of ``power/instances.tsv`` are the same in both runs, because
the table gives the view's power alone::

    instance          cell            internal_w  switching_w  leakage_w  total_w
    u_rx_ram0.u_ram   fakeram_256x64  0.0028499   0.0          0.0001289  0.0029788
    u_rx_ram1.u_ram   fakeram_256x64  0.0028499   1.15e-07     0.0001289  0.0029789
    u_tx_ram0.u_ram   fakeram_256x64  0.0028499   0.0          0.0001289  0.0029788
    u_tx_ram1.u_ram   fakeram_256x64  0.0028499   1.15e-07     0.0001289  0.0029789

.. list-table::
   :header-rows: 1

   * - Setting
     - Each SRAM
     - Macro power
     - Partition power
     - VDD drop
     - VSS drop
   * - ``macro_mw = 3.0``
     - 5.979 mW
     - 23.92 mW
     - 36.95 mW
     - 0.266% (1.87 mV)
     - 0.457% (3.20 mV)
   * - ``macro_mw = 0.021``
     - 3.000 mW
     - 12.00 mW
     - 25.03 mW
     - 0.266% (1.87 mV)
     - 0.457% (3.20 mV)

The partition's drop does not move, because its worst node lies in the knot
of repair buffers beside the left SRAM column (``rebuffer2134`` at x 20.4,
y 115.0 um, Sign-off of the routed partition), whose current comes from the
cells around it and not through the SRAMs' pins.

Top
---

A top run of the power and drop groups alone cannot show the change: the top
takes each partition's power from the partition's whole run, and with only a
partial partition report beside it the top's run counted the partitions at
0 mW (59.49 mW for the block, the top's own cells alone, 0.51% VDD and 0.60%
VSS). The whole runs of make signoff give the top's figures (Release 1.1).

Static drop is linear in the currents, so the old runs bound the new figure.
The partitions now draw 0.677 of their old current (0.695 after the ECO) and
the top's own cells the same, so at the node where sign-off loads a
partition the new drop is at most 0.677 times the old drop plus 0.323 times
the top's own drop there. With the old 2.147% on VDD and the top's own
0.511% at its worst node this gives at most 1.62% for the frozen top. After
the ECO, with the old 2.267% and the top's own cells at 68.5 mW, it gives at
most 1.76%. Both lie under the top's 2.0%.
