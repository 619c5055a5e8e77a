Transmit map runs at the commitment, and mutant 100
===================================================

Three runs were added to the transmit map switch runs, in a second patch to
the bench copy (``eco/map_runs_bench.patch``, applied after
``eco/map_switch_bench.patch``). map_far_switch answers mutant 100 of the
draw of ``d2d_adapter_map_eco``, in which training's reload of the transmit
map goes on while the module's transmit side is in traffic.
map_cancel_commit and map_train_commit write ``ARM`` and ``TRAIN_START`` so
that the module takes them in the cycle in which a transmit map switch is
committed. The figures below are from ``make map-bench THREADS=3``,
``make rev13-bench THREADS=3``, ``make map-bench-gates THREADS=3`` with the
partition netlists of release 1.2's build, and ``make rev13-bench-gates
THREADS=3`` with revision 1.2's netlist, all on commit 1bbbda5 in the
four-state simulator, seed 1, with a load average of about 6 on the machine.

The runs
--------

map_far_switch trains module 0 with the far DONE held back, as the other
map runs do, but with the far count 117 slots behind the top's instead of 11
ahead. The first group of each far frame is then read about 128 cycles into
a transmit frame. The far die's LAST frame starts after the module's
``TX_TRAFFIC`` is set, and the module's receive side enters traffic only a
frame later. The far die's information word shows a new receive map
(``3eb``, lane 11 failed) from its LAST frame on, as after a receive map
switch of the far die in the first frame of the module's traffic. The run
asserts from the far die's timing that the first group with the new map is
read inside the first frame of traffic and after its slot-0 cycle. No
transmit switch is armed, so every word of the first two frames of traffic
must stay on the trained map and ``TX_MAP`` must read ``3ff``. The far die's
lane check stays on the trained map. A far die that switched its receive map
without a matching transmit switch would deliver misplaced words, and the
Interface specification requires the two to be armed together (Armed
switches, Transmit map switches and training).

map_cancel_commit is map_first with a cancel. The switch is armed for the
first frame of traffic F, and a write of 0 to the enable bits is timed so
that the module takes it in the cycle of the commitment, the top's slot 255
of F − 1. The cancel comes too late, so the switch completes and holds off
the last reload, which falls in the slot-0 cycle of F as in map_first. The
bench model's switch is left armed, because the model would otherwise drop
it. Every word of F and F + 1 must be on the new map, and ``ARM`` and
``EVENTS`` must read 0.

map_train_commit trains module 0, arms a transmit map switch for a frame G
in traffic, and writes ``TRAIN_START`` so that the training restarts in the
cycle in which the switch is committed. The switch fires, and the new
training's reloads are not held off, so they load the far die's trained map
over the switched one. The new traffic must be on the trained map, ``TX_MAP``
must read ``3ff`` after the training, and ``ARM`` and ``EVENTS`` must read 0.

Both writes are timed by the register port alone, like map_cancel's. The
cycles were checked once in a probe outside the repository, in which a copy
of the bench printed the partition's commitment, cancel and training start
signals on revision 1.2's RTL. In map_cancel_commit the cancel was taken in
cycle 4928, the commitment of frame 20 (the top's slot 255 of frame 19),
the copy followed in cycle 4930 and the last reload in cycle 4931. In
map_train_commit the training start and the commitment of frame 20 both
fell in cycle 4928. A ``TRAIN_START`` write reaches the partition's training
in the cycle in which a module takes a write sampled at the same time, so
both runs use the 23 cycles of the map runs. The committed runs cannot see
the partition's signals, since sign-off's design check refuses a bench that
reaches inside the design. A write one cycle early fails map_cancel_commit,
because the switch is then cancelled, and fails map_train_commit on revision
1.2, because the switch then holds off the new training's reloads. A write
one or two cycles late passes unseen.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 19 14 14 14 13 13 13

   * - Run
     - Revision 1.1 RTL
     - Revision 1.2 RTL
     - Revision 1.3 RTL
     - 1.1 netlist
     - 1.2 netlist
     - Core cycles
   * - map_far_switch
     - pass, 0.9 s
     - pass, 1.1 s
     - pass, 0.7 s
     - pass, 1.4 s
     - pass, 1.3 s
     - 3,233
   * - map_cancel_commit
     - fail, 1.4 s
     - pass, 1.1 s
     - pass, 0.9 s
     - fail, 1.6 s
     - pass, 1.7 s
     - 5,789
   * - map_train_commit
     - pass, 1.9 s
     - pass, 1.7 s
     - pass, 1.3 s
     - pass, 2.5 s
     - pass, 1.9 s
     - 7,390

The netlists are those of release 1.2's build
(``/var/cache/montbretia/release12/lane_module/final.v`` and
``lane_module_map_eco/final.v``), with every module from the netlist and the
top from the patched RTL. map_cancel_commit fails on revision 1.1's RTL and
netlist with the first line::

    map_cancel_commit  cycle 4934: ERROR module 0: word of slot 1 frame 20 received on lanes 0ffff, expected lanes 1ffbf of map 3e6

This is revision 1.1's erratum, the same miss as in map_first. The cancel
does not change it, and the run tells revision 1.1 from 1.2 and 1.3.
``make map-bench`` requires this failure from slot 1 on with no other kind
of error, as it does for map_first. map_far_switch and map_train_commit
pass on all three revisions and both netlists, as the Interface
specification requires of every revision. The six earlier map runs failed
and passed on revision 1.1's RTL and netlist as in the record Transmit map
switch runs, and passed on revisions 1.2 and 1.3 and on the 1.2 netlist.

``make rev13-bench`` ran the bench copy of revision 1.3, which expects ``ID``
``0x4D44_0103``, on revision 1.3's RTL: the twelve released runs and the nine
map runs all passed, in 53 s together. The same copy on revision 1.2's RTL
failed the registers run at its first ``ID`` read (``read 4d440001 from 0000,
expected 4d440103``), in a run by hand. There is no revision 1.3 partition
netlist yet, so ``make rev13-bench-gates`` stops with ``no partition netlist
build/lane_module_rev13/final.v``. With revision 1.2's netlist
(``REV13_BENCH_NETLIST``) under revision 1.3's top all 21 runs passed, in
108 s, the three new ones in 2.1 s to 3.2 s. That run checks the target and
the top's ``ID``, not the revision 1.3 partition.

``make map-bench`` passed in 80 s at three threads, of which the three new
runs on both RTL revisions and the mutant run took about 9 s.

Mutant 100
----------

``make map-bench`` writes a copy of revision 1.2's RTL with mutant 100
(``tests/cases/map_reload_in_traffic.sed``, ``!tx_traffic`` replaced by 1 in
``tx_map_load`` of ``lane_training``) and requires map_far_switch to fail on
it with the far die's new map on the lanes. Sign-off puts the mutant in
module 0 alone, and the copy puts it in every module, which makes no
difference here because only module 0 is trained. The run fails with the
first line::

    mutant_100_map_far_switch  cycle 2502: ERROR module 0: word of slot 129 frame 10 received on lanes 1f7ff, expected lanes 0ffff of map 3ff

In the probe of the mutant, the reload in cycle 2499 loaded ``3eb`` with
``TX_TRAFFIC`` set, and the words from slot 129 of the first frame of
traffic went out on the new map.

A thirteenth entry in the bench list of ``d2d_adapter_map_eco``
(``+test=map_far_switch +seed=13``), tried in the working tree on the
sources of commit 705193c, let sign-off's mutant check catch the mutant
(``100,control,caught,"test=map_far_switch,seed=13"``, 30 of 30 and 18 of
20 in control logic), but the design check refused the list
(``fail bench/runs: 13 runs (at most 12)``). That entry was not committed.

Mutant 100 in sign-off's list
-----------------------------

The twelve released runs fill the list, so the far map change now rides on
one of them. Given ``+far_switch=1``, the training run first runs its
released sequence and then retrains module 0 from traffic as map_far_switch
trains it: the far DONE is held back for eight frames, the far count is set
117 slots behind the top's, the far information word shows ``3eb`` from the
far die's LAST frame on, and the same checks follow, with every word of the
first two frames of traffic on the trained map ``3ff``. The far count is
loaded after the ``TRAIN_START`` write has been taken, as the far die
restarts its pattern, because a jump of the far count while module 0 is
still in traffic would be a slip. Without the plusarg nothing changes: the
run's log from the four-state simulator on revision 1.2's RTL is the same,
byte for byte, with the bench patch before and after the change.
map_far_switch keeps its own run in ``make map-bench``, with the same
sequence and results as above. The training entry of
``designs/d2d_adapter_map_eco.json`` is now ``+test=training +seed=4
+far_switch=1``.

The training run suits the change best. At its end every module is trained
and in traffic, every broken lane is healed and no switch is armed, so
module 0 can retrain at once. Its last step already retrains all eight
modules from traffic with a transmit map switch in the first frame of
traffic, and the added step is one more retraining with a far map change in
that frame. Module 0's forwarded edge is drawn clear of the core edges, so
the cycle in which the new far map is first read is exact, and the run
asserts it. The run is short, 12,534 cycles, and the change adds 3,245. The
other runs fit less well. workload gives the power activity and the
``bench_cycles`` figure, phase and retrain_edge leave module 0's forwarded
edge within 3 ps of a core edge, and swaps, repair, registers, crossbar and
frames are the longest runs already.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - RTL
     - Simulator
     - Result
     - Core cycles
     - Time
   * - revision 1.2
     - four-state, ``make map-bench``
     - pass
     - 15,779
     - 3.8 s
   * - revision 1.2
     - Verilator, sign-off's bench check
     - pass
     - 15,779
     - 0.73 s
   * - revision 1.3
     - four-state, ``make rev13-bench``
     - pass
     - 15,779
     - 3.4 s
   * - revision 1.2 with mutant 100
     - four-state, ``make map-bench``
     - fail from cycle 15,046
     - 15,075
     - 2.9 s
   * - revision 1.2 with mutant 100 in module 0
     - Verilator, sign-off's mutant check
     - fail from cycle 15,046
     - 15,075
     - 1.0 s

On the mutant the run fails in the first frame of the retraining's traffic,
as map_far_switch does::

    mutant_100_training_far_switch  cycle 15046: ERROR module 0: word of slot 129 frame 59 received on lanes 1f7ff, expected lanes 0ffff of map 3ff

``make map-bench`` now runs the entry on the patched RTL and requires it to
fail on the mutant copy with this line, and ``make rev13-bench``, ``make
map-bench-gates`` and ``make rev13-bench-gates`` run it as well. ``make
map-bench`` passed in 87 s and ``make rev13-bench`` in 78 s, at three
threads with a load average of about 7.5. With the partition netlist of
release 1.2's build (``lane_module_map_eco/final.v``), ``make
map-bench-gates`` passed its ten runs in 30 s, the training entry in 6.0 s,
and ``make rev13-bench-gates`` passed all 22 under revision 1.3's top in
134 s, the training entry in 6.3 s.

``signoff run signoff/d2d_adapter_map_eco.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff/map_function``
ran on commit 3c2594a, with the kit update's platform linked from release
1.2's build, and took 920 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        24 of 24 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 369 s
    PASS  mutants      2 of 2 items passed, 920 s

The design check counted 12 runs. Coverage reached 99.34% of lines (751 of
756) and 99.05% of branches (313 of 316). The mutant check caught 30 of 30
mutants and 18 of 20 in control logic, with one more control mutant proved
equivalent and replaced, 48 of 50 in all, against 30 and 17 in release
1.2's whole run. Its ``mutants.csv`` gives::

    100,control,caught,"test=training,seed=4,far_switch=1","../../var/cache/montbretia/wt_runs_build/map_eco/rtl/lane_module/lane_training.sv:295: '!tx_traffic' stuck at 1, in the logic of u_lane0.u_config.tx_map_load"

The mutant's run printed the lane miss above in cycle 15046, after an error
on ``phy_tx_data`` for the same word. The survivors are 104 and 105, the two
counters argued in the Verification plan (Surviving mutants). The twelve
runs took 19.1 s together in Verilator, the training entry 0.73 s, against
the 40 s that the design file allows. Run one at a time in Verilator outside
sign-off, with a load average of about 7.5, the twelve took 33.1 s and the
training entry 1.3 s.

Revision 1.3's ``lane_training`` is revision 1.2's, and the draw of
``d2d_adapter_rev13`` holds the same mutant under the same number. The
training entry of ``designs/d2d_adapter_rev13.json`` carries the plusarg as
well, and ``signoff run signoff/d2d_adapter_rev13.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff/rev13_function``
passed all five groups on the sources of commit d503d62, in 963 s. It
counted 12 runs, reached the same coverage, and caught 30 of 30 mutants and
18 of 20 in control logic, mutant 100 with
``test=training,seed=4,far_switch=1``, with 104 and 105 as the survivors.
The twelve runs took 17.7 s together in Verilator. Revision 1.3's list was
not run without the plusarg, so that the mutant would survive there rests
on its twelve runs being those that left it a survivor on revision 1.2.

The partition's draw in release 1.2's build (``lane_module_map_eco``) holds
no mutant of ``tx_map_load``, and its survivors are the three argued in the
Verification plan, so the partitions' bench lists keep the twelve released
runs. The draw of ``lane_module_rev13`` was not run.

Checks seen to fail
-------------------

Each check that ``make map-bench`` adds was seen to fail once on commit
1bbbda5:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Line
   * - ``MAP_RELEASE_FILELIST`` naming revision 1.2's RTL, with
       ``MAP_RELEASE_MISSES=map_cancel_commit``
     - ``release 1.1 map_cancel_commit passed, a lane miss was expected``
   * - ``MAP_MUTANT_SED`` naming a script that matches nothing in
       ``lane_training``
     - ``the mutant changed nothing in rtl/lane_module/lane_training.sv``
   * - ``MAP_MUTANT_SED`` naming a script, in the build folder, that only
       adds a comment to the line after the reload
     - ``not caught: mutant 100 passed map_far_switch``
   * - ``MAP_FAR_SWITCH_PLUSARG`` empty, on commit f38550a
     - ``not caught: mutant 100 passed training_far_switch``

In the probe, the two commit runs were also run with their writes aimed one
cycle before the commitment, on revisions 1.2 and 1.1. map_cancel_commit
then failed on both (``word of slot 0 frame 49 received on lanes 0ffff,
expected lanes 1ffbf of map 3e6``), because the cancel came in time. On
revision 1.2 map_train_commit failed (``word of slot 0 frame 55 received on
lanes 1ffbf, expected lanes 0ffff of map 3ff``), because the switch committed
after the start held off the new training's reloads, and on revision 1.1 it
passed. The first version of both runs searched sixteen frames for a
register clock edge, and the aim one cycle early found none
(``the bench found no register clock edge for the cancel``). The search now
covers 64 frames. The three runs also passed with seeds 2 to 8 on revision
1.2's RTL.

Findings
--------

No fault of revisions 1.2 or 1.3 was found. The runs behave as the Interface
specification requires of each revision (Armed switches, Transmit map
switches and training), and it needed no change.

The specification does not say in which cycle a ``TRAIN_START`` write
restarts a module's training, against the cycle in which the module takes a
register write. It gives ``ctl_train`` only as a one-cycle pulse, and "the
cycle in which it restarts" of the section above rests on the partition's
registered ``train``. map_train_commit relies on the probe for that cycle,
as map_cancel does for the register write's.

Not run
-------

A cancel in the two cycles after the commitment and a training start one
or two cycles after it were not run, and the runs above would not tell them
from the commitment's cycle. The Verilator times of map_cancel_commit and
map_train_commit were not measured, because they are not sign-off runs.
