Routing of the partition
========================

The partition routes on M2 to M5, clocks on M4 and M5, with the global
router's capacity reduced by 25% on every layer. The congestion lies in two
places. One is the channel between the SRAM columns, which carries the
crossbar and the SRAM pins on M4. The other is the north band, where the
stream registers fan out to the 1,000 pins of the north edge.

In the first routed run the two SRAMs of each column abutted. The global
route ended with four gcell edges one track over the reduced capacity and
none over the real track count. The densest area was at 108% of what
detailed routing can fill, and 1.7% of the die was over 100%. Detailed
routing then left two M4 spacing faults, one in each column, at
y = 80.88 um. There the lowest pin of the upper SRAM (``rd_out[0]``, 0.048 um
above its edge) can only be reached next to the top edge of the lower SRAM.

Two changes were kept. The upper SRAM of each column now stands 0.24 um (five
M4 tracks) above the lower one, which keeps its pins on the M4 tracks. This
is within the 0.27 um that the floorplan rules allow between the two SRAMs of
a column. Global placement also pads each cell by one site on either side,
which halved the share of the die over 100%. A lower placement density
(0.5 in place of 0.6) ended with seven edges over and was not kept. The router's lines are in ``tools/log_excerpts.rst``.

.. list-table:: First global route and detailed route of each run
   :header-rows: 1

   * - Run
     - Edges over the reduced capacity
     - Densest area
     - Die over 100%
     - Detailed route faults
   * - SRAMs abutting
     - 4
     - 108%
     - 1.7%
     - 2 (M4 spacing at the SRAMs)
   * - SRAMs abutting, density 0.5
     - 7
     - 107%
     - 1.9%
     - not routed
   * - SRAMs abutting, padding
     - 5
     - 106%
     - 0.8%
     - not routed
   * - 0.24 um between the SRAMs, padding
     - 2
     - 107%
     - 1.5%
     - 0

The detailed route takes about 15 s. With the hold margin of 15 ps
(``runs/lane_module_hold_margin.rst``) the global route ends with eight edges
one track over the reduced capacity, still none over the track count, and
the detailed route is again clean. Sign-off's routing check on that layout is
given in ``runs/lane_module_signoff.rst``.

ASAP7's technology LEF has no antenna rules and the kit has no diode cell.
``check_antennas`` is run after routing and finds nothing, and no antenna
repair is made. Every row is filled with the kit's filler cells in all three
Vt, so the filled rows and the cells, taps and fill have the same area
(8,845.5 um2).
