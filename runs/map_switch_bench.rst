Transmit map switch runs
========================

Revision 1.2 lets a transmit map switch win over training's reloads of the
active transmit map (Interface specification, Armed switches, Transmit map
switches and training). Six runs were added to the bench to show the change,
as a patch to a copy of the locked bench (``make map-bench-sources``). They
were run with ``make map-bench THREADS=4`` and ``make map-bench-gates
THREADS=4`` on commit d981c11, in the four-state simulator, seed 1. The
release 1.1 runs use the released RTL, the patched runs the RTL copy that
``make map-sources`` writes.

How the runs are set up
-----------------------

Module 0 alone is trained, with its forwarded edge 400 ps after the core
edge. The far die holds its DONE back to a chosen frame, so the first frame
of traffic is known before the switch is armed, and each run checks that
traffic started in the planned frame. With the far count 11 slots ahead of
the top's, the first group of each far frame has its DONE read in the cycle
in which the partition takes slot 0 of a transmit frame. This is the last
reload before ``TX_TRAFFIC`` is set. The offset was found by probing the
partition's reload and slot-0 signals in a simulation of release 1.1. With
the far count level with the top's, the last reloads fell 5 and 21 cycles
before the slot-0 cycle, and map_first then failed on its own check (``no far
DONE group read in cycle 2627, the slot-0 cycle of frame 11``). The delay from
the capture of a group's slot-9 word to the read of its DONE (4 cycles) was
measured in the same probe.

The far die checks every word that it receives in the watched frames. A
lane that carries a logical lane is never driven 0 in a word of equal
non-zero segments, and a lane that carries none is always 0, so the lanes
that carry data must be exactly those of the far die's receive map. Words of
zero segments show no lane and are counted apart. The five runs over a fixed
number of frames checked all 512 or 768 words, so they met none. Lanes that
the PHY model breaks are left out.

The far die switches its receive map at its receive slot 0 of the frame
that the block's switch is armed for, or of the first frame of traffic if
that is later. The specification supports this for a repair under traffic.
It also lets a receive switch armed before traffic fire right after the
receive count is loaded, with the new map in the next information word.
The far die does not do that here, because the block's reloads would then
load the new map themselves and the runs would pass on either revision.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Drives and checks
   * - map_first
     - Switch armed for the first frame of traffic F. The last reload falls
       in the slot-0 cycle of F, which the run asserts from the far die's
       group timing. Every word of F and F + 1 must be on the new map, and
       ``TX_MAP`` must read it.
   * - map_earlier
     - Switch armed for the last pattern frame, F − 1. Words of F and F + 1
       on the new map.
   * - map_later
     - Switch armed for F + 1. F on the map that training loaded, F + 1 on
       the new map.
   * - map_cancel
     - Switch armed for F + 1 and cancelled by a write that the partition
       takes in the slot-0 cycle of F, which is the last reload. The far die
       sends a new receive map from the far frame whose first group that
       reload reads, so that only that reload loads it. The cancel's cycle
       rests on the bench's timing of the register port (the write is taken
       23 cycles after its request is sampled), since no port of the top
       shows it. The slot-0 word
       of F must be on the earlier map and every later word of F to F + 2 on
       the far die's new map, with no switch.
   * - map_retrain
     - Switch armed in traffic for a frame inside the next training, then
       ``TRAIN_START``. The switch fires in the pattern, far DONE groups are
       read after it, and the new traffic must be on the switched map. Then
       a switch in traffic, followed by ``TRAIN_START``: the new training's
       reloads must load the far die's trained map.
   * - map_repair
     - Transmit shadow map of the block and receive shadow map of the far
       die armed for the same frame G under traffic, with lane 6 noisy from
       G. Every word of G − 1, G and G + 1 on the expected lanes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 16 14 20

   * - Run
     - Release 1.1 RTL
     - Patched RTL
     - Release 1.1 partition netlist
     - Core cycles (patched)
     - Time, patched RTL
   * - map_first
     - fail
     - pass
     - fail
     - 3,499
     - 1.2 s
   * - map_earlier
     - fail
     - pass
     - fail
     - 3,499
     - 0.8 s
   * - map_later
     - pass
     - pass
     - pass
     - 3,499
     - 0.9 s
   * - map_cancel
     - pass
     - pass
     - pass
     - 5,535
     - 1.4 s
   * - map_retrain
     - fail
     - pass
     - fail
     - 7,518
     - 2.1 s
   * - map_repair
     - pass
     - pass
     - pass
     - 3,223
     - 1.1 s

The partition netlist is the released one
(``MAP_BENCH_NETLIST=/var/cache/montbretia/release11/lane_module_eco/final.v``),
because the ECO netlist does not exist yet. ``map-bench-gates`` therefore
ends with ``MAP BENCH GATES FAIL: map_first map_earlier map_retrain``, as
release 1.1 does. With a missing netlist it stops with ``no partition netlist``.
The failing runs print the same first lines on the release 1.1 RTL and on
its netlist::

    map_first    cycle 2630: ERROR module 0: word of slot 1 frame 11 received on lanes 0ffff, expected lanes 1ffbf of map 3e6
    map_earlier  cycle 2629: ERROR module 0: word of slot 0 frame 11 received on lanes 0ffff, expected lanes 1ffbf of map 3e6
    map_retrain  cycle 3397: ERROR module 0: word of slot 0 frame 14 received on lanes 0ffff, expected lanes 1ffbf of map 3e6

In map_first the word of slot 0 is correct and every later word is on the
reloaded map (no failed lane, 0ffff), as the erratum of revision 1.1 says.
map_earlier and map_retrain lose the whole frame, because reloads came
after the commitment. Each failing run stops at 60 errors. The runs
that pass on release 1.1 are the ones that no reload can reach: map_later and
map_repair switch in traffic, and map_cancel cancels its switch.

``map-bench`` passed. It requires map_first to fail on release 1.1 with a miss
from slot 1 on and with no other kind of error. It was seen to fail when
the patched RTL stood in for release 1.1 (``MAP_RELEASE_FILELIST``): ``release
1.1 map_first passed, a lane miss was expected``. The twelve released runs
passed with the patched bench on the patched RTL, with the same core cycle
counts as the released bench. They took 41.9 s together at 4 threads, with a
load average of about 12 on the machine, and 62.3 s in a second ``make
map-bench``, after the run lines were given the first error, which passed
the same way on a busier machine. The new runs took 0.8 s to 2.1 s each in
both. The released swaps and repair runs
of the released bench took 9.2 s and 9.6 s at the same time, against 7.7 s
and 8.4 s with the patched bench. The Verilator times of the Verification
plan were not measured again.

Findings
--------

The Hazards table of the Interface specification still gives revision 1.1's
behaviour for a transmit map switch that fires while training runs
(overwritten by the next information word that shows DONE). map_retrain
shows revision 1.2 keeping the switch, as Transmit map switches and training
requires.

The specification does not say which word a reload first serves. The runs
show that a reload in the slot-0 cycle of a frame serves the words from slot
1 on, because the map of the slot-0 word has already been read. Only
revision 1.1's erratum implies this, and map_cancel relies on it.

No fault of the patched RTL was found by these runs. A cancel in the cycle
of the commitment or in the two cycles after it, and a switch committed in
the cycle of ``TRAIN_START``, were not run.

A first version of map_cancel watched the partition's configuration port
inside the top to assert the cancel's cycle, and that check was seen to fail
once with the write delay taken one cycle short (22 for 23): ``cancel taken
in cycle 4164, the slot-0 cycle of frame 17 is 4163``. Sign-off's design
check refuses a bench that reaches inside the design, so the watch was taken
out, and the cancel's cycle now rests on the register port's timing alone.
A write delay that is off by a cycle would pass unseen, as long as the
cancel still comes before the commitment, which it does by a whole frame.
The locked bench is unchanged (``signoff
run signoff/lane_module.toml --only lock``, 3 of 3 items passed).
