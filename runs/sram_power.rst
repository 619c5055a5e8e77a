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

The top takes each partition's power from the partition's whole run. A top
run of the power and drop groups beside a partial partition report counted
the partitions at 0 mW (59.49 mW for the block, the top's own cells alone),
so the partition's whole run was made first on the new setting (28 checks
passed, and ``record`` failed only on the power against the 36.95 mW of
``runs/signoff.csv``). ``make d2d_adapter-signoff-ir`` on the frozen top's
routed layout of commit 8189661 then gave:

.. list-table::
   :header-rows: 1

   * - Setting
     - Block power
     - Partitions
     - VDD drop
     - VSS drop
     - Bump to cell, VDD and VSS
   * - ``macro_mw = 3.0`` (whole run on commit d5cfac3)
     - 355.1 mW
     - 295.6 mW
     - 2.147% at ``u_lane0``
     - 1.885%
     - 2.41% and 2.34%
   * - ``macro_mw = 0.021``
     - 259.7 mW
     - 200.2 mW
     - 1.457% (10.2 mV) at ``u_lane0``
     - 1.280% (8.96 mV) at ``u_lane3``
     - 1.72% and 1.74%

The drop fell by 32% with the partitions' current, as static drop must, and
the worst node stays at the middle of the end partition that the nearest
VDD bumps serve from about 35 um. The run failed only on the pending row
``d2d_adapter:ir``, which no longer has a miss under it and was removed.

After the ECO the partitions draw 0.695 of their old current. By the same
linearity the ECO top's drop is at most 0.695 times its old 2.267% plus
0.305 times its own cells' share, about 1.76% on VDD, which the whole runs of
Release 1.1 measure.
