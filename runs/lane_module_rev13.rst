Partition of revision 1.3: area on the updated kit
==================================================

``make lane_module_rev13-final`` lays the partition out anew on the updated
kit with revision 1.2's outline, pins and SRAM places. The released flow,
run unchanged on the updated kit, left it at 50.6% utilization against 45 to
49%, the same miss as both ECOs. Each attempt below changed one script of
``flow/lane_module_rev13`` and ran the flow from the stage it changed, at
eight threads, between commits cee0040 and 18d23fd. Utilization is taken as
``make targets`` takes it: standard cells without fill and taps, plus the
SRAMs' 2,809.0 um2, over the core of 12,193.1 um2, so that 49% allows
3,165.7 um2 of cells. Hold and repair are the cells that hold repair and the
other repairs put in, by their names.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Utilization
     - Hold buffers
     - Repair buffers
     - Setup, flow's estimate
     - Kept
   * - released flow on the updated kit
     - 50.61%
     - 3,917 (376.0 um2)
     - 2,341 (188.4 um2)
     - +100 ps
     - base
   * - timed placement told to give slack back as area
     - 50.51%
     - 3,819
     - 2,379
     - +16 ps
     - no
   * - placement not timing-driven
     - 49.94%
     - 3,709
     - 1,027 (101.8 um2)
     - +110 ps
     - yes
   * - scan chains one clock net at a time
     - 49.62%
     - 3,142
     - 1,265
     - +23 ps
     - chains yes, the power recovery that ran with them no
   * - stream input registers on a tree of their own, 20.9 ps ahead at SS
     - 49.10%
     - 2,634
     - 986
     - +118 ps
     - yes
   * - regular-Vt ``BUFx4`` port buffers on inputs
     - 49.04%
     - 2,401
     - 1,012
     - +87 ps
     - yes
   * - hold padding only on ends under the margin
     - 48.65%
     - 1,985 (193.1 um2)
     - 1,015 (98.2 um2)
     - +109 ps
     - yes

Timed placement spent 266 to 278 um2 (9% of the cells) on buffers and sizes
while it spread the cells, against a clock met by over 100 ps. Without it,
setup repair after placement mends 33 ends that miss by up to 120 ps with
1.2% more area, and the partition keeps 87 to 110 ps at SS once routed. A
power recovery that ran with the chain change took setup down to +23 ps for
no area, and was dropped.

Stitching by location made each link of the receive FIFO's chains run from
one entry's word to the next entry's, and each entry hangs on its own clock
gate. 727 of the 3,709 hold buffers sat on those links in shift mode. Kept
to one clock net at a time, no link of the FIFO needs one.

The stream input registers (``tx_data_t1`` and ``frame``, 272 flops) take
``st_tx_data`` and ``ctl_frame`` at a minimum delay of 0 from the mean
arrival, and needed 746 hold buffers. On leaf buffers of their own driven
from their old leaves' parents they came out later, not earlier, since a
leaf of eight flops placed at their centre took 41 ps from a loaded parent.
A second tree built from a root buffer on the clock port, with two
``BUFx3`` cells ahead of it chosen by a trim loop, puts them 20.9 ps ahead
of the other registers' mean at SS, 24.8 ps at the earliest, within the
30 ps of the clock plan. They then need 250. Building every tree with
``-clk_nets`` instead left the FIFO's gated trees unbalanced (132 ps of
skew on ``fwd_clk``), and was dropped.

The receive path is what is left: 1,234 buffers ahead of the port buffers of
``phy_rx`` and 274 behind them, for the five FIFO entries' words, whose
clock arrives about 77 ps after the pin at FF. Taking the forwarded clock's
root buffer out gained 2 ps and left the clock port without a buffer, and a
skew bound of 10 ps made the FIFO's trees 17 ps later. Neither was kept.
Cloning each entry's clock gate among its words, clocked from the root
buffer's net (Revision 1.3 layout plan, PHY receive), is what would be tried
next.

Hold repair had padded ends that met the margin narrowly. With the router's
option that pads only the ends under it (``tools/hold_hooks.tcl``), the
partition reaches 48.65%, and 48.68% with the forwarded clock's root buffer
put back. The whole sign-off run of the level is in the release 1.3 record.
