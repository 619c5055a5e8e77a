Static drop of the top: the grid rebuilt
========================================

Sign-off's drop check read 3.03% on VDD and 3.24% on VSS at the partitions'
pins (run of ``make d2d_adapter-signoff-ir`` on commit e27f411), against the
top's 2.0%. The top's own cells read 1.43% and 1.39%. The grid was
rebuilt and the flow's own drop analysis was brought in line with sign-off,
so that a grid can be judged at placement.

Cause
-----

Sign-off ties all supply pins of a partition to one node in the middle of
the pins (y = 86.4 um) and draws the partition's whole current there. From
that node each 0.12 um M5 pin carries its share up and down to the nearest
stacks, and the M8 straps next to the centre line carry it sideways to the
M9 straps under the bumps. In the current map of that run each VDD pin of
``u_lane7`` took 1.7 to 3.9 mA, 52.8 mA in all, and one M8 segment on the
centre line 6.9 mA.

The flow's analysis (``make d2d_adapter-ir``) had sized the grid at 0.62%.
It differed from sign-off in four ways: the power (247 mW estimated against
360.2 mW), the supply (0.63 V against 0.70 V), the sources (16 um squares
against sign-off's points on the M9 straps) and the way a partition draws
its current. The last counts most. With sign-off's power, supply, points and
sheet resistances, the same analysis on the same routed layout read 0.69%
and 0.65% at the partitions, a quarter of sign-off's figure, because it
spreads a partition's current over every node of its pins.

The resistance of M8 and M9 was a smaller part. The platform gives each layer
its resistance per um of minimum-width wire, and the values for M1 to M7 equal
sign-off's sheet resistances over the minimum width (M7: 12.53 ohm/um x
0.032 um = 0.401 ohm/sq). The old 8.4e-3 on M8 was therefore 0.336 ohm/sq,
16% below the PDK's 0.401.

The flow's analysis
-------------------

``flow/d2d_adapter/ir.tcl`` now takes the platform's resistances for M1 to M7
and V1 to V8, 0.401 ohm/sq on M8 and M9, 36.94 mW for each partition (its
own sign-off figure, four SRAMs included), 64.7 mW spread evenly over the
top's own logic cells, 0.70 V, and the same feed points as sign-off, each a
square of the strap's width. Each partition is replaced for the analysis by
a stand-in block with pins across the middle of its supply pins, which draws
the partition's power there. ``make d2d_adapter-ir-routed`` runs it on the
routed top, together with the share of each part of the grid.

.. list-table:: The flow's analysis and sign-off on the routed layout of commit e27f411
   :header-rows: 1

   * - Rail
     - Sign-off
     - Flow, current spread over the pins
     - Flow, stand-in
   * - VDD, partitions
     - 3.03%
     - 0.69%
     - 3.64%
   * - VSS, partitions
     - 3.24%
     - 0.65%
     - 4.00%
   * - VDD, top's cells
     - 1.43%
     - 1.22%
     - 1.19%
   * - VSS, top's cells
     - 1.39%
     - 1.19%
     - 1.32%

The stand-in reads 20% and 23% above sign-off at the partitions. Its pins
each draw an equal share, where sign-off's tied node lets the pins near the
bumps take more, and each pin is joined at the closest stack. The analysis
takes half a minute at placement (``make d2d_adapter-ir``), which is close
enough to rank grids, not to stand in for sign-off.

Drop by segment
---------------

The analysis was run again with each part of the grid made ideal in turn
(``D2D_IR_SEGMENTS=1``). The fall of the worst drop is that part's share.
The shares overlap, because an ideal part also spreads the current over the
others.

.. list-table:: Worst drop at the partitions, flow's analysis, mV
   :header-rows: 1

   * - Case
     - First grid, VDD
     - First grid, VSS
     - New grid at placement, VDD
     - New grid at placement, VSS
   * - whole grid
     - 25.45
     - 28.03
     - 15.85
     - 15.23
   * - M9 ideal
     - 13.90
     - 16.72
     - 8.91
     - 8.56
   * - M8 and V8 ideal
     - 12.16
     - 15.60
     - 7.86
     - 7.64
   * - stacks ideal (V5 to V7, M6, M7)
     - 20.78
     - 24.53
     - 12.79
     - 12.49
   * - rails ideal (M1 to M4, V1 to V4)
     - 25.43
     - 28.00
     - not run
     - not run

M8 and M9 carry most of the drop, the stacks a fifth. An ideal M5 took the
first grid to 2.2 mV, because it joins every stack along the pins, so its
share says nothing of the M5 run from the centre line to the first stack.
That run is worked out by hand: 0.54 um of 0.12 um M5 is 2.1 ohm on each of
the 22 VDD pins, in parallel with 21 ohm the other way, 0.086 ohm in all,
4.6 mV at 52.8 mA.

Change
------

.. list-table::
   :header-rows: 1

   * - Part
     - First grid
     - New grid
   * - M8 and M9 straps
     - 1.6 um, 2.4 um gap, 8 um pitch for each net
     - 2.0 um, 1.0 um gap, 6 um pitch for each net
   * - M8 offset
     - 0.8 um, centre line 0.8 um inside a VDD strap
     - 3.9 um, the 1.0 um gap centred on the partitions' centre line
   * - M5 to M8 stacks
     - 20 cuts in one column, one M6 pad 1.536 um tall
     - own vias, 3 pieces of 0.61 um with 0.08 um between, 2 columns of 8 cuts each
       per piece (48 cuts a layer), at the crossings next to the centre line;
       one piece of 16 cuts elsewhere
   * - feed points
     - 9 points on each M9 strap under a pad, 1.6 um squares
     - the same, 2.0 um squares, on 2 or 3 straps under each pad

The widths and gaps are the deck's limits: 2.0 um the largest M8 and M9 width
(M8.W.5, M9.W.5), 1.0 um the spacing of straps whose edges are over 1 um
(M8.S.8, M9.S.8). The gap of each net is then 0.5 um from the centre line.
A strap over the centre line took the drop of its own net to 12.3 mV and
that of the other net, 1.7 um away, to 20.6 mV, so the gap is centred.

The stacks are vias of the block's own, made in ``pdn.tcl`` and placed at
each crossing by it, because pdngen's arrays run one M6 pad over the whole
strap (M6.W.2) and its split cuts left 1,049,168 router violations (minimum
cut on the wide M8, end-of-line keep-out on M7). Each piece is at most
0.64 um tall on M6, and V5, V6 and V7 stand one above the other, so that
every V7 has 23 nm of M7 above and below it (V7.M7.EN.1).

Tries
-----

Each try was built from synthesis to GDS in this order (``make
d2d_adapter-gds``, 5 or 6 threads).

.. list-table::
   :header-rows: 1

   * - Try
     - Stacks
     - Flow's drop at placement, VDD and VSS
     - Outcome
   * - 1
     - pdngen's arrays with split cuts at 0.104 um
     - 2.53%, 2.42%
     - 1,049,168 router violations left, stopped
   * - 2
     - pdngen's arrays of 20 to 25 cuts in one column
     - 2.48%, 2.38%
     - M6 pads over the deck's width as before, stopped in detailed route
   * - 3
     - own stacks, three pieces at every crossing
     - 2.26%, 2.18%
     - global route 33 ps worse than the first grid (-18.8 ps against
       +14.4 ps at SS), stopped
   * - 4
     - own stacks, three pieces next to the centre line, one piece elsewhere,
       0.3 um stacks on short crossings
     - 2.29%, 2.20%
     - routed with no violation; sign-off's drop check found 598 M7 pieces
       of the 0.3 um stacks unconnected on VDD and stopped
   * - 5
     - as 4, with no stack on a crossing shorter than one piece
     - 2.29%, 2.20% (try 4's layout)
     - routed with no violation; sign-off 2.76% on VSS, and VDD not judged
       (below)
   * - 6
     - as 5, with the cuts in one column on the middle of the M5 strap
     - 2.52%, 2.42%
     - routed with no violation; sign-off 2.14% and 1.88% at the partitions, 6.72% at the top's cells on VDD
   * - 7
     - as 6, with the 0.3 um stacks back on the short crossings, cuts on the
       middle of the strap
     - not run
     - routed with no violation; sign-off 2.15% and 1.89% at the partitions,
       1.02% and 0.92% at the top's cells

In try 3 the M6 pieces closed most horizontal M6 tracks over the partitions,
where the mesh runs. Only the crossings next to a partition's centre line
carry the current that sign-off draws there, so from try 4 on the others
take one piece.

In try 5 sign-off's drop check refused one VDD feed point, (15.8, 5.68) um,
which lay below the end of its M9 strap: pdngen ends each M9 strap at the
outer M8 strap of its net, 5.9 um up for VDD. The floorplan now keeps each
point inside its strap, and writes 1,002 VDD and 981 VSS points. On VSS the
check read 2.76% (19.3 mV at ``u_lane3``). Its current map showed why the
two columns of cuts did not help: the cuts stood 39 nm to either side of the
pin's middle, and the check joined that column of nodes to the pin's middle
node at one place only, the top of the stack 2.2 um from the centre line,
so each pin's 1.9 mA ran through 2.2 um of the 0.12 um pin::

    M5,287.3490,88.3170,M5,287.3490,88.6290,8.800e-04
    M5,287.3490,88.6290,M5,287.3880,86.4000,1.889e-03

Try 6 keeps every cut on the middle of the pin.

Results
-------

The drop maps of the first grid, doc/images/d2d_adapter_drop_VDD_before.png
and d2d_adapter_drop_VSS_before.png, were drawn by
``flow/d2d_adapter/drop_map.py`` from the voltage files of the sign-off run
of commit e27f411. ``make d2d_adapter-drop-maps`` draws those of the last
drop run. None was drawn for the new grid.

Sign-off's drop check (``signoff run signoff/d2d_adapter.toml --only
power,ir -j 6``) ran on the routed tops of tries 5 and 6, with the
partition's views, GDS and sign-off report of its latest whole run
(36.95 mW). On try 6::

    PASS  power        12 of 12 items passed, 439 s
    OPEN  ir           1 of 2 items passed, 1275 s
            fail drop/VDD: 6.7169 % (at most 2), 47 mV at load_slew18225 (145.314, 5.67)
    drop/VSS: 1.884 % (at most 2), 13.2 mV at u_lane3 (325.404, 86.4)

.. list-table::
   :header-rows: 1

   * - Rail
     - First grid, sign-off
     - Try 5, sign-off
     - Try 6, sign-off
     - Try 6, flow at placement
   * - VDD, partitions
     - 3.03%
     - not judged
     - 2.14%
     - 2.52%
   * - VSS, partitions
     - 3.24%
     - 2.76%
     - 1.88%
     - 2.42%
   * - VDD, top's cells
     - 1.43%
     - not judged
     - 6.72%
     - 11.30%
   * - VSS, top's cells
     - 1.39%
     - 1.06%
     - 1.02%
     - 1.22%

Try 6 had no stack on the short crossings at the ends of the bands. In the
south band the VDD straps of M5 reach M8 only over 0.33 um (5.9 to
6.233 um), so they were left without a stack, and the flow's analysis read
79 mV and sign-off 47 mV at the top's cells there. The 0.3 um stack, now with its cuts on the
middle of the strap, is back in ``pdn.tcl`` for those crossings. Try 7
puts them back. Its drop run (``make d2d_adapter-signoff-ir``, on the
uncommitted grid of the commit that follows e27f411's R2-5 partition and the
mesh link's held inverters, at 8 threads)::

    PASS  power        12 of 12 items passed, 379 s
    OPEN  ir           1 of 2 items passed, 1201 s
            fail drop/VDD: 2.1469 % (at most 2), 15 mV at u_lane0 (54.3, 86.4)

VSS passes at 13.20 mV (1.89%), worst at ``u_lane4``. The top's own cells
read 7.13 mV (1.02%) on VDD and 6.47 mV (0.92%) on VSS. The worst VDD nodes
are the middles of the end partitions ``u_lane0`` and ``u_lane7``. The bump
row next to the centre line (y = 92.88 um) has a VSS bump 4.5 um from the
middle of ``u_lane0`` and its nearest VDD bumps 35.5 um away on either side,
and the same holds mirrored at ``u_lane7``, while on VSS the far case falls
on ``u_lane3`` and ``u_lane4``. The partition pitch of 89.856 um beats
against the 80 um period of each net's bumps in a row, so one partition of
every rail is always served from about 35 um away. The maps after try 7
are doc/images/d2d_adapter_drop_VDD.png and d2d_adapter_drop_VSS.png
(``make d2d_adapter-drop-maps``).

The straps of M8 and M9 stand at the deck's widest width and closest
spacing, so the next step is in the stacks, which take about a fifth of the
drop: full three-piece stacks on every crossing within two strap pitches of
the centre line, where they cost M6 tracks only near the middle of each
partition. Three more grids were judged by the flow's own analysis at
placement against try 7's 2.52% on VDD and 2.42% on VSS (``make
d2d_adapter-ir``, 4 threads):

.. list-table::
   :header-rows: 1

   * - Try
     - Change from try 7
     - VDD
     - VSS
   * - 8
     - full stacks at every crossing within 15 um of a partition's centre
       line (880 VDD stacks full, from 176)
     - 2.49%
     - 2.39%
   * - 9
     - bump rows moved up 4.88 um, the top row's pads on the north edge, so
       that a row lies 28.6 um below the centre line instead of 33.5
     - 2.49%
     - 2.40%
   * - 10
     - 18 columns of bumps from x = 29.3 um, so that the end partitions
       lie between the bumps of both nets and the far cases fall on inner
       partitions
     - 2.53%
     - 2.45%

None moves the drop by more than a few hundredths of a point in that
analysis, so none was routed or taken to sign-off. The drop at the
partitions is set by the M8 and M9 sheet between the bumps and the node on
the centre line where sign-off draws each partition's current, and the
straps are at the deck's limits. At the 40 um bump pitch the grid does not
reach 2.0% on VDD at the end partitions by sign-off's model, and 1.8% on
neither rail. A finer bump pitch, or supply pins of the partition that
sign-off can take as a spread load, are the changes that remain.

Global route of try 6 ended without overflow in the final congestion report
(15 gcell edges short of tracks at the router's reduced capacity, the
tightest place filled to 118%), with 1,513,445 um of wire. Its setup repair
at SS ended at +6.2 ps with no failing end, against +14.4 ps for the first
grid (run of commit 534c33b) and +15.8 ps for the first grid on the same
partition views. In tries 4 and 5 the router took its setup repair back
(RSZ-9930) and global route ended at -79.9 and -74.9 ps. Detailed route of
tries 4 to 6 ended with no violation.

What was not checked
--------------------

* Sign-off's whole DRC was not run on any new grid. The flow's KLayout deck
  was run on four clips of a trial grid at placement (M5 to M9 only), whose
  stacks had one column and three pieces of 0.546 um, 0.12 um apart: it found
  no M6.W.2 marker, and every V7.M7.EN.1 and V8.W.1 marker lay on a clip
  edge, where the clip cut a stack or a via array. The same clips of the first grid gave 224 M6.W.2 and 8
  V7.M7.EN.1 markers. The 0.61 um pieces, 0.08 um apart, of tries 4 to 6
  were not clipped.
* Timing after detailed route, and sign-off's timing, were not run on any
  new grid.
* The flow's analysis read above sign-off on the first grid and below it on
  try 5. Its agreement with sign-off on the new grid is not established.
* The partition's own share (0.5%) was not rerun.
