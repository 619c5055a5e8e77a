Verification plan
=================

The block is verified at the top by a self-checking testbench,
``d2d_adapter_tb``, written from the Interface specification alone. It
observes only the ports of ``d2d_adapter``, which stands once as ``dut``
with its parameters as built. Each of the eight modules is tested where it
stands, against its own model of the far die and the PHY. The bench runs in
Verilator as the sign-off command builds it (``--binary --timing``) and in
the project's four-state simulator (see tools/).

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/d2d_tb_pkg.sv``
     - crossbar, remap and pattern rules as functions of the bench, the
       block's expected state (schedules, banks, maps and armed switches),
       random streams and the check counters
   * - ``tb/far_die.sv``
     - far die and PHY model of one module
   * - ``tb/stream_agent.sv``
     - stream ports of one module, with the transmit and receive
       scoreboards
   * - ``tb/reg_master.sv``
     - four-phase register requester on ``reg_clk``
   * - ``tb/d2d_adapter_tb.sv``
     - clocks, resets, the mesh check, the register routines and the runs
   * - ``tb/bench.f``
     - the bench's files, read after ``rtl/d2d_adapter.f`` and
       ``sim/fakeram_256x64.sv``

A run is chosen by ``+test=NAME`` and seeded by ``+seed=N``. The core clock
takes its period from ``+period_ns`` (0.943 ns if absent), ``reg_clk`` runs
at 10 ns, and each ``fwd_clk<m>`` runs at the core period with its own
phase. The bench draws its random values from its own generators, so a run
repeats exactly in either simulator. Every run has a watchdog (100 us of
simulated time, or 60 errors) that ends it with ``BENCH FAIL``. A run prints
one ``CHECK`` line for each kind of check with the number made, and ends
with ``BENCH PASS`` only if no check failed and each check that the run
relies on was made often enough.

Inputs change after the edge of their clock, inside their budgets: stream
and mesh inputs 100 ps after the core edge, PHY receive inputs 60 ps after
the forwarded edge, and register inputs 1 ns after the ``reg_clk`` edge.
Outputs are sampled on the rising edge of their clock. No output is judged
before a reset has acted (ten core cycles into the first reset, eight after
``core_rst_n`` falls later). ``scan_en`` is held at 0 and ``scan_in`` takes
random values, which must have no effect.

Far die and PHY model
~~~~~~~~~~~~~~~~~~~~~

The far die keeps its own slot and frame count on its forwarded clock and
launches one word after each forwarded edge, which the module's FIFO
captures on the next edge. Its count is set at an offset from the block's
count. It sends the training pattern and trains its receive side on
``phy_tx_ctl<m>`` and ``phy_tx_data<m>``, sampled on core edges, by the Seek,
Check and Map steps of the specification. It sends DONE and its receive map,
loads its transmit map from the block's information word, and sends LAST
and then traffic by the rule for leaving the pattern. In traffic it sends
stream words steered by its own two banks of transmit schedule and by its
transmit map, and checks the block's frame marks on the track that its
training selected.

While it follows the block's pattern the far die checks every working lane
and the selected track in every cycle, the frame number of every 16-slot
group, that the map reads 31 until DONE, that DONE starts with a frame and
stays set with an unchanged map, that LAST comes with DONE, at least two
whole frames after the block's first DONE and after the far die's own DONE
could have been read, and that the pattern's slot and frame are the top's
count four cycles earlier.

Apart from its own training, the far die also reads DONE and LAST from lane 0
of the block's pattern by the top's count. LAST must come in the first frame
that starts two whole frames after the block's DONE began and at least 48
cycles after the far die's own DONE began. The 48 cycles cover the 16-slot
group that carries DONE, the receive pipeline and the block's DONE register,
with margin. DONE must be clear in every frame that starts after a
``TRAIN_START`` write is acknowledged and less than 544 cycles (Seek and
Check) after it was requested.

The PHY model can break each lane and control track in either direction
(stuck at 0, stuck at 1 or random), change the broken lanes at a given far
frame, drop forwarded edges, stop and restart the forwarded clock, hold the
far die in reset or start it later than the module, and move the forwarded
phase by a few picoseconds per cycle. It can also shorten the high time of
the forwarded clock and launch the words after its falling edge, up to the
input delay of 330 ps.

Scoreboards
~~~~~~~~~~~

The bench predicts each output word from the specification's crossbar and
remap rules, its record of every schedule half, map and ARM write, and the
firing rule of armed switches (transmit at the top's slot 0, receive at the
far die's slot 0).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Check
   * - ``phy_tx_data<m>``, ``phy_tx_ctl<m>``
     - In traffic, the word presented four cycles earlier, crossed by the
       active transmit schedule and remapped by the active transmit map, with
       0 on unused lanes and the same valid bit and frame mark on both
       tracks. Data of idle slots is not compared. After reset and after a
       failed training the data is 0, and in reset data and control are 0.
   * - ``st_rx_valid<m>``, ``st_rx_data<m>``
     - Each delivered word equals the next word that the far die sent with
       valid set, remapped by the module's receive map and crossed by its
       receive schedule of the word's own slot. No word is lost, repeated,
       reordered or delivered from an idle slot. Outside traffic valid and
       data are 0. Data of idle slots in traffic is not compared.
   * - ``mesh_e_out``, ``mesh_w_out``
     - ``mesh_e_in`` and ``mesh_w_in`` of two cycles earlier, in every run
       and through resets
   * - ``reg_ack``, ``reg_rdata``
     - Acknowledge within 200 ``reg_clk`` cycles, read data stable while
       ``reg_ack`` is high, and the values of the register map
   * - ``DROP_COUNT``
     - Exactly the valid words presented while the module drops them, or a
       range where a reset ends in the middle of them

Software can load only a few of the 4,096 schedule words of the block in the
time of a run, and the SRAMs start unknown. A word presented in a slot whose
schedule word was not loaded therefore has all its segments equal, so that
any schedule steers it unchanged. A four-state simulator shows such a word
as unknown bits, which the bench accepts for these slots alone. Slots with
loaded schedule words carry random data.

Latency and figures
~~~~~~~~~~~~~~~~~~~

Transmit latency counts from the cycle of the word at ``st_tx_data<m>`` to
the cycle at ``phy_tx_data<m>``. Receive latency counts from the core cycle in
which the PHY word starts, one cycle before the cycle of the forwarded edge
that captures it, to the cycle at ``st_rx_data<m>``. The bench computes the
cycle of each forwarded edge from its time. Every run that carries traffic
prints the latency figures, and the workload also prints the throughput.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Figure
     - Meaning
   * - ``module_tx_gbps``, ``module_rx_gbps``
     - smallest throughput of the eight modules over a steady window of
       1,024 cycles, from 256 bits per valid word and the core period
   * - ``block_tx_gbps``, ``block_rx_gbps``
     - sum over the eight modules
   * - ``tx_latency_cycles``, ``rx_latency_cycles``
     - largest latency of any word, in core cycles
   * - ``tx_latency_spread_cycles``, ``rx_latency_spread_cycles``
     - largest minus smallest latency over all lanes, modules and repair
       states
   * - ``cycles``
     - length of the run in core cycles, printed by every run

Each word is compared whole, so all lanes of a word have the same latency.
The receive spread leaves out two cases that the specification allows to
differ: a forwarded edge within 20 ps of a core edge (6, 7 or 8 cycles,
constant within one training), and words delivered after the forwarded
clock has started to wander (6 to 8 cycles). The largest receive latency includes
them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 52 20 14

   * - Run
     - Drives and checks
     - Specification
     - Review
   * - workload
     - Trains all modules at random phases and count offsets, loads random
       words into two slots of each shadow bank in both directions, swaps
       both banks, and fills every slot of every module both ways. Checks
       every word, the drop counts and the status, and prints the
       throughput and latency figures. Its activity serves for power.
     - Transmit path, Receive path, Schedules
     -
   * - swaps
     - Bank swaps of all modules under full traffic with the far die's count
       100 to 200 slots off the block's. Halves written in either order and
       interleaved over two slots. Schedule words rewritten with fewer ones.
       A schedule write and an ARM write refused while a swap is armed
       (``EVENTS.REFUSED``, word unchanged). Switches armed for a past frame
       in each direction (``EVENTS.LATE``). An armed swap cancelled by a write
       of zero enables. Repair maps changed under traffic on both dies for
       one frame, with the new lanes broken from that frame.
     - Schedules, Armed switches
     - DR-3, DR-5
   * - repair
     - 22 trainings of all eight modules, with the PHY model breaking each
       of the 18 single lanes and 153 pairs once in each direction (stuck at
       0, stuck at 1 or random). Checks traffic through every map and, in
       each training, the maps and ``TRAIN_RESULT`` of one module.
     - Repair remap, Receive training
     - DR-1
   * - training
     - Far die starting 1,200 cycles late with failed lanes both ways. A far
       die training while its module is left untrained for 1,500 cycles.
       A module finishing its receive training early in a frame. Frames of
       the two dies 128 slots apart (no pattern word delivered, no slip).
       A receive swap armed before the count is loaded (fired before the
       first word, ``EVENTS.LATE``). Three lanes failing after Seek
       (``FAILED``, lanes at 0, ``TRAIN_RESULT``). Retraining from traffic.
     - Training, Hazards
     - DR-4
   * - phase
     - Forwarded edges 2 ps and 30 ps on both sides of the core edge, 10 ps
       on both sides of half a period, and at a quarter and three quarters.
       After training, six modules wander by one cycle either way at 3 ps
       per cycle. Checks a receive latency of 7 cycles on every other
       module, a constant 6, 7 or 8 on the two near-coincident ones, no lost
       or repeated word during wander, and no event.
     - Receive path
     - DR-2
   * - clock_faults
     - One dropped edge (twice), five dropped in a row, three dropped, a clock
       stopped for 40 cycles and one stopped for 1,500. Words delivered
       before a fault can be found are not compared. From one frame and 12
       cycles after a single loss, and from about 24 cycles after three or
       five losses or a stop, ``st_rx_valid`` and ``st_rx_data`` must be 0.
       The transmit side keeps its traffic. Checks ``STATUS``,
       ``EVENTS.SLIP`` after a single loss and ``EVENTS.CLOCK`` otherwise,
       ``SLIP_COUNT`` and its clearing write, the modules left alone, and
       traffic after both dies train again.
     - Slip detection, Hazards
     - DR-6
   * - control_tracks
     - Each control track stuck at 0 and at 1 in the receive direction,
       stuck tracks in the transmit direction, a module with a track broken
       each way, and one with both receive tracks broken (``FAILED``).
       Traffic with half the slots idle both ways. Checks the selected track
       in ``RX_MAP`` and ``TRAIN_RESULT``.
     - Receive training
     - DR-7
   * - control_tracks
     - Lane 9 of modules 0 and 4 broken 541 cycles after the far die's first
       pattern word, 4 cycles before the check window closes, and lane 9 of
       module 7 broken 549 cycles after the block's first pattern word when
       it retrains against a far die that never left its pattern, 4 cycles
       before that window closes. The lanes must be in ``RX_MAP`` and
       ``TRAIN_RESULT``.
     - Receive training
     -
   * - control_tracks
     - Retraining of every module after the broken tracks are healed.
       ``TRAIN_RESULT`` bits 19 and 18 must be 0 and track 0 selected in
       ``RX_MAP``.
     - Receive training
     -
   * - control_tracks
     - Three retrainings of modules 0 to 2 with exactly six receive lanes
       broken from the start (lanes 0 to 5, 6 to 11 or 12 to 17, a
       different set in each), so that every lane of each module is one of
       its twelve good lanes once. Seek must end and each module must show
       ``FAILED`` with the six lanes in ``TRAIN_RESULT``.
     - Receive training
     -
   * - resets
     - ``core_rst_n`` alone during traffic and a register write: outputs at
       0, accesses acknowledged with 0 and ``PORT_STATUS.DROPPED``, a write in
       the first ``reg_clk`` cycle after the release performed or dropped by
       ``DROPPED``, state back at its reset values, drop counts from the
       release. ``reg_rst_n`` alone during traffic and a handshake:
       ``reg_ack`` and ``reg_rdata`` at 0, a read in the first cycle after the
       release, traffic undisturbed.
     - Resets, Hazards
     -
   * - registers
     - Reset value and access type of every register, unused addresses,
       refused maps (``EVENTS.BAD_MAP``), schedule halves read back alone,
       ``ARM`` read back before and after its switch, a drop count and its
       clearing write, ``st_frame_start`` agreeing with the count and
       realigning it (``SLOT_STATUS.REALIGNED``, ``SLOT``), repeated status
       reads while training changes the status, each of them a state of
       one cycle, and ``RX_COUNT`` against the far die's count. Three lanes
       dead from the start give ``FAILED``, and seven keep the module in
       ``TRAINING``.
     - Register port, Slots and frames
     - R2-1

   * - crossbar
     - Receive schedules that steer every segment through every logical
       lane, loaded into both banks of every module and swapped in under
       traffic, with each schedule half read back and ``ARM`` read in the
       cycles just before and after each switch.
     - Receive path, Schedules, Armed switches
     - DR-3, DR-5
   * - frames
     - ``ARM`` writes for a frame 2,000 ahead, three per module, which a
       realigning strobe times to be taken within a cycle of the cycle
       before a transmit boundary, each cancelled again. No switch may fire,
       and ``EVENTS`` and the banks must stay unchanged.
       ``st_frame_start`` held high for 4,400 cycles, each of them a new
       frame, then training and traffic at frames above 4,095
       (pattern frame numbers and ``SLOT``). Two rounds of training with
       seven transmit lanes broken until 900 + 96m cycles after the start
       (one frame later in the second round), so that each module waits
       two to five frames for the far DONE. Sixteen training starts while
       the far DONE is awaited, one in each slot of a 16-slot group. The
       information lane (lane 0) cut once the block's DONE is out, then
       ``RX_COUNT`` against the far die's count. Module 0's forwarded
       clock is high for a quarter period with its words launched 320 ps
       after the rising edge, after the falling edge.
     - Slots and frames, Armed switches, Training, Receive path
     -
   * - retrain_edge
     - Module 0 trains with its forwarded edge 3 ps after a core edge and
       module 1 with its edge 3 ps before one, the other six at random
       phases clear of the core edges. At the first training 6, 7 or 8
       cycles are accepted on modules 0 and 1. Every forwarded clock then
       drifts by 6 ps in three steps of 2 ps, so that the edges of modules 0
       and 1 cross the core edge without meeting it, and the latency of the
       words that follow is recorded. One receive lane of every module is
       then broken and both dies retrain. Every word after the repair must
       have exactly the latency recorded before the lane failed, at most 9
       cycles. Checks ``EVENTS`` after the drift, and ``RX_MAP`` and
       ``TRAIN_RESULT`` of modules 0 and 1 after the repair.
     - Receive path, Receive training
     - R2-5

Results
-------

The runs below are those of the design's bench configuration, on the frozen
RTL, with the core period of 0.943 ns. Cycles and run times come from the
bench check of ``signoff run signoff/lane_module.toml --only
design,bench,mutants -j 3 --out build/signoff_lane_mut``, which ran three
runs at a time on a machine shared with layout jobs, so the times are the
simulator's wall-clock seconds under that load. The twelve runs took 41.6 s
together there, and 44.1 s in the top's bench check under a heavier load
(``--out build/signoff_top_mut``). The eleven runs before retrain_edge took
34.6 s in ``--only design,bench -j 3 --out build/signoff_lane_base`` under
a lighter load, and retrain_edge adds about 0.7 s to that, within the
budget of 40 s. Eleven runs pass in
Verilator and in the four-state simulator (``make bench-sim``).

retrain_edge fails on the frozen RTL, in Verilator and in the four-state
simulator alike, because retraining measures the phase again (Design review,
R2-5). Both modules near a core edge change their count at the repair, and
the six modules clear of the core edges keep 7 cycles throughout:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Module
     - First training
     - Before the lane failure
     - After the repair
     - Result
   * - 0
     - 7 (edge 3 ps after)
     - 8 (edge 3 ps before)
     - 7
     - fail
   * - 1
     - 7 (edge 3 ps before)
     - 6 (edge 3 ps after)
     - 7
     - fail

With the receive offset held across retrainings (Specification, Read point
on retraining), retrain_edge passes in the four-state simulator
(``make bench-sim``): module 0 keeps 8 cycles and module 1 keeps 6 cycles
after the repair, the counts they had after the drift, and the six other
modules keep 7.

Most directed checks run on all eight modules, because a fault can sit in
one copy of the partition. The late lane losses run on modules 0, 4 and 7,
the retrainings with six broken lanes on modules 0 to 2, the
quarter-period forwarded clock and the retraining near a core edge on
module 0, the copy that the partition configuration names. The RTL faults
that the bench found earlier (a transmit swap lost when its ``ARM`` write
met the top's slot 0, and a retrained module sending its old receive map
before DONE) are corrected in the RTL, and the swaps and repair runs cover
them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Core cycles
     - Verilator (s)
     - Result
   * - ``+test=workload +seed=1``
     - 10,710
     - 1.31
     - pass
   * - ``+test=swaps +seed=2``
     - 45,694
     - 5.93
     - pass
   * - ``+test=repair +seed=3``
     - 49,380
     - 6.29
     - pass
   * - ``+test=training +seed=4``
     - 12,534
     - 2.04
     - pass
   * - ``+test=phase +seed=5``
     - 4,008
     - 0.50
     - pass
   * - ``+test=clock_faults +seed=6``
     - 24,411
     - 3.08
     - pass
   * - ``+test=control_tracks +seed=7``
     - 12,640
     - 1.82
     - pass
   * - ``+test=resets +seed=8``
     - 17,103
     - 2.22
     - pass
   * - ``+test=registers +seed=9``
     - 43,859
     - 4.76
     - pass
   * - ``+test=crossbar +seed=10``
     - 43,605
     - 6.27
     - pass
   * - ``+test=frames +seed=11``
     - 49,596
     - 6.73
     - pass
   * - ``+test=retrain_edge +seed=12``
     - 5,238
     - 0.69
     - fail (R2-5)

.. list-table:: Figures of the workload run
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - ``module_tx_gbps``, ``module_rx_gbps``
     - 271.47
     - at least 271
   * - ``block_tx_gbps``, ``block_rx_gbps``
     - 2171.79
     - at least 2170
   * - ``tx_latency_cycles``
     - 4
     - at most 6
   * - ``rx_latency_cycles``
     - 7 (8 in the phase run, after wander)
     - at most 9
   * - ``tx_latency_spread_cycles``, ``rx_latency_spread_cycles``
     - 0
     - 0

Transmit map switch runs
------------------------

Revision 1.2 changes one behaviour, in which a transmit map switch wins over
training's reloads of the active transmit map. Its runs are kept out of the
locked bench, in ``eco/map_switch_bench.patch`` and
``eco/map_runs_bench.patch``, which ``make map-bench`` applies in that order
to a copy of ``tb/``. The patches add the nine runs below and the far die
settings they need: DONE held back to a chosen frame, a new receive map
sent from a chosen frame, a receive map switch at a receive slot, lanes that
break from a frame in the transmit direction, and a check of the lanes of
every received traffic word in a range of frames. The lanes that carry data
must be exactly those of the far die's receive map. Every run trains module
0 alone. The runs that hold the far DONE back to a chosen frame, but for
map_far_switch, set the far count 11 slots ahead of the top's, so that the
first group of each far frame has its DONE read in the cycle in which the
partition takes slot 0 of a transmit frame. Runs that rely on that cycle
assert it from the far die's timing.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - Drives and checks
     - Release 1.1
   * - map_first
     - Switch armed for the first frame of traffic F, with the last reload in
       the slot-0 cycle of F. Every word of F and F + 1 on the new map.
     - fails from slot 1 of F
   * - map_earlier
     - Switch armed for the last pattern frame. Every word of F and F + 1 on
       the new map.
     - fails from slot 0 of F
   * - map_later
     - Switch armed for F + 1. F on training's map, F + 1 on the new map.
     - passes
   * - map_cancel
     - Switch armed for F + 1 and cancelled in the cycle of the last reload,
       which alone loads a new far map. Slot 0 of F on the earlier map, every
       later word of F to F + 2 on the new far map, and no switch.
     - passes
   * - map_retrain
     - ``TRAIN_START`` while a switch is armed for a frame of the new
       training, whose traffic must stay on the switched map. Then a switch
       in traffic and ``TRAIN_START``, whose training must load the far map
       again.
     - fails from slot 0 of F
   * - map_repair
     - Transmit shadow map of the block and receive shadow map of the far
       die armed for the same frame under traffic, with the lane that the new
       map leaves out broken from that frame. Every word of the frames before, of and after
       the switch on the expected lanes.
     - passes
   * - map_far_switch
     - Far count 117 slots behind the top's, so that the far die's LAST
       frame starts after ``TX_TRAFFIC`` is set, and a new map in the far
       information word from that frame on. No transmit switch. Every word
       of F and F + 1 on the trained map.
     - passes
   * - map_cancel_commit
     - Switch armed for F as in map_first, and cancelled in the cycle of
       its commitment, the top's slot 255 of F − 1. The switch completes.
       Every word of F and F + 1 on the new map.
     - fails from slot 1 of F
   * - map_train_commit
     - Switch armed for a frame under traffic, and ``TRAIN_START`` taken in
       the cycle of its commitment. The switch fires, and the new training
       loads the far die's trained map over it.
     - passes

With ``+far_switch=1`` the patched bench's training run ends with
map_far_switch's far map change. After its released sequence module 0
retrains from traffic with the far count, the held far DONE and the new far
map of map_far_switch, under the same checks. Sign-off's bench list holds
twelve runs at most, so the training entries of ``d2d_adapter_map_eco``
and ``d2d_adapter_rev13`` carry the plusarg, and map_far_switch stays a run
of ``make map-bench`` alone.

``make map-bench`` passes only when map_first and map_cancel_commit fail on
release 1.1 with the lane miss from slot 1 on and no other kind of error,
every new run passes on the patched RTL, the twelve released runs pass with
the patched bench on the patched RTL, the training run passes there with
``+far_switch=1``, and map_far_switch and that training run both fail on a
copy of the patched RTL with mutant 100 (below). ``make map-bench-gates``
runs the nine and that training run on a partition netlist
(``MAP_BENCH_NETLIST``) under the patched top, and ``make rev13-bench`` runs
the twelve, the nine, that training run and the four training and register
port runs with revision 1.3's bench copy and RTL. The results are in the run
records Transmit map switch runs and
Transmit map runs at the commitment, and mutant 100.

map_cancel_commit and map_train_commit take their writes in the cycle of the
commitment by the register port's timing, which a probe of the partition
confirmed once, since the bench may not watch the partition's ports inside
the top. map_cancel takes its cancel in the reload's cycle the same way. A
write one cycle early fails map_cancel_commit, and map_train_commit on
revision 1.2, but a cancel or a training start one or two cycles after the
commitment would pass unseen, and no run takes one there on purpose. The reference model
loads the transmit map once, at the far side's first DONE, unless a
transmit map switch has been committed since training started, as revision
1.2 does (M-10).

Training and register port runs
-------------------------------

Four runs of revision 1.3's bench copy (``rev13/bench.patch``) check the
behaviour that the errata of revisions 1.1 and 1.2 break (Interface
specification, Revisions and errata). The far die model gains a PHY fault
that flips chosen bits of one receive lane or sets its slot field one ahead.
``make rev13-bench`` and ``make rev13-bench-gates`` run them after the other
runs of revision 1.3, and ``make rev13-fix-runs`` builds revision 1.3's RTL
without ``rev13/rtl_fixes.patch`` in ``build/rev13_unfixed`` and passes only
when each of the four ends in ``BENCH FAIL`` with a failed check other than
the watchdog.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Drives and checks
   * - lane_info_bits
     - Every module trains with bits 2 to 0 of one receive lane flipped by a
       constant from 1 to 7 (lane 0 on the even modules, lanes 3, 7, 11 and
       15 on the odd ones). One receive slot is steered by a crossbar row
       that is its own inverse at both dies. The lane must be in
       ``TRAIN_RESULT`` and ``RX_MAP``, the module trained, and every word
       delivered as sent.
   * - lane_slot_early
     - Receive lane 0 in step with a slot field one ahead (even modules), or
       with bits 15 and 9 flipped (odd modules). Each module must train with
       ``TRAIN_RESULT`` 0x00001, lane 0 as f1 of ``RX_MAP``, and every word
       delivered as sent.
   * - slip_last_frame
     - Seven receive lanes dead for 1,200 cycles, so that the far die leaves
       its pattern first. About 40 slots into the frame in which the module
       sends LAST, the forwarded clock stops (even modules) or loses one edge
       (odd modules). ``phy_tx_data`` and ``phy_tx_ctl`` must be 0 from the
       next slot 0 on, ``STATUS`` bits 4 to 0 clear, ``EVENTS.CLOCK`` or
       ``EVENTS.SLIP`` set, ``SLIP_COUNT`` 1, and every presented word counted
       in ``DROP_COUNT``.
   * - reset_after_done
     - Thirteen reads of ``ID``, each met by ``core_rst_n`` 20 ns to 23 ns
       after the core side's answer, in steps of 250 ps. Each acknowledge
       must carry ``ID`` with ``DROPPED`` clear or 0 with ``DROPPED`` set.
   * - lane_number_bits
     - Every module trains with one receive lane's lane number field
       carrying a bit that the lane's own number leaves clear (lane 3 with
       bit 5, 6 or 7 on modules 0, 2 and 4, lanes 5, 10, 12, 16 and 17 on the
       others). The lane must be in ``TRAIN_RESULT`` and ``RX_MAP``, the
       module trained, and every word delivered as sent.
   * - lane_slot_pair
     - Two neighbouring receive lanes in step with a slot field one ahead
       (lanes 0 and 1 on the even modules, 1 and 2 on the odd ones). Each
       module must train with both lanes in ``TRAIN_RESULT`` and as f1 and f2
       of ``RX_MAP``, and deliver every word as sent. It catches survivor 20
       of revision 1.3's top draw, the second slot comparison of
       ``slot_agreed`` inverted (``make rev13-mutant-20``).
   * - lane_info_votes
     - Bits 2 to 0 flipped on seven receive lanes of the even modules and on
       eight of the odd ones, so that the vote for a bit whose value is 1
       counts 11 or 10 lanes. The first training has lanes 11 to 17 flipped
       (10 to 17 on the odd modules), the second lanes 0, 1 and 13 to 17 (0,
       1 and 12 to 17). Each training must fail, with exactly the flipped
       lanes in ``TRAIN_RESULT``. It catches survivor 25 of revision 1.3's
       top draw, bit 1 of a stage of the vote's count stuck at 0
       (``make rev13-mutant-25``).

lane_number_bits, lane_slot_pair and lane_info_votes are not runs of the
corrections, so ``make rev13-fix-runs`` leaves them out. Each catches a
mutant that the twelve runs of the sign-off configuration leave: survivor 1
of revision 1.3's partition draw, bit 5 of lane 3 read as 0 in the lane
check, and survivors 20 and 25 of its top draw. Each ``rev13-mutant-N``
target copies revision 1.3's RTL, applies a sed edit of ``lane_training.sv``
from ``tests/cases`` that must change exactly one line, and passes only when
the run ends in ``BENCH FAIL`` with a failed check other than the watchdog.

Survivor 20 is an edit of the loop body, so it holds for every lane. With
every lane good no three agree, and the count is loaded from lane 15 as
before, which is why the released runs pass it. A pair one slot ahead at
lanes 0 and 1 (or 1 and 2) agrees under the mutant, and training then fails.

The top draw does not say which of the 18 additions of the vote's count
holds survivor 25. The target therefore reads bit 1 of the whole count as 0,
for ``common_info`` only. Bit 1 cannot be set after the first addition, and
with the stuck bit placed after each of the other 17 in turn, module 0 alone
fails lane_info_votes in one of its two trainings. That is why the flipped
lanes move between them.

Revision 1.3's runs also read ``tb/response_check.sv`` of its bench patch,
a check bound into ``reg_port`` in every run, because the hazard cannot be
seen at the ports. The sign-off configuration's bench files leave it out,
since they reach the design at its ports alone. The response
data and its dropped bit must not change while the request is held in the
``reg_clk`` domain and either the core side's done or its synchronised copy
is high. In a chip the ``reg_clk`` side can sample the 33 bits at any time
against ``core_clk``, whereas RTL simulation resolves the race in one order,
in which the value check alone passes.

Surviving mutants
-----------------

The mutant check draws its mutants from the RTL, so the draw changed with
the read-point change. In the whole runs of ``make signoff`` on commit
d5cfac3, with all twelve runs, the partition's check caught 29 of 30
mutants and 18 of 20 in control logic, against bars of 85% and 70%, and the
top's caught 30 of 30 and 18 of 20. The mutants below survived. The table keeps the
numbers of that draw. Before the change, with retrain_edge left out
(``build/signoff_lane_mut11`` and ``build/signoff_top_mut11``), the same
partition mutants survived as 17, 96 and 97, with 92, a reset value of
the FIFO read pointer, which survives no longer, and the top's as 104 and
105. The arguments below name each mutant by its number in the new draw,
and keep the one for 92 of the earlier draw.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Mutant
     - Change
     - Why no run can show it
   * - partition 17
     - ``access[1]`` stuck at 1 in ``access == STORE`` of the receive
       shadow enable
     - Equivalent at the ports: extra reads of the receive shadow bank in
       idle cycles, whose data no output uses
   * - partition 95 (control)
     - Saturation of ``DROP_COUNT`` lost
     - Counter: 2\ :sup:`32` − 1 dropped words, 4.05 s of core time
   * - partition 96 (control)
     - Request fields taken while ``cfg_valid`` is low instead of high
     - Equivalent under the top's bus timing: the fields change only in the
       cycle before ``cfg_valid``
   * - top 104 (control)
     - Saturation of ``SLIP_COUNT`` lost (module 4)
     - Counter: 65,535 slips, each after a training of its own
   * - top 105 (control)
     - ``DROP_COUNT`` bit 26 stuck at 0 in the selection of the upper
       half's increment (module 5)
     - Counter: 2\ :sup:`26` dropped words, 63.3 ms of core time

The draw of ``d2d_adapter_map_eco`` in ``make signoff`` on commit 649441a,
whose RTL is revision 1.2's, caught 30 of 30 mutants and 17 of 20 in control
logic, against the same bars. Its survivors are 104 and 105 as above and
100, which no earlier draw held. Training reloads the transmit map only in
the far map step, which lasts until the module's receive side enters
traffic, and the transmit side may enter traffic first. Reloads in that
window load the map that the far side's information word shows. In the
twelve runs that map does not change once the far side's DONE is seen, and
in revision 1.2 a committed transmit map switch holds off the reloads, so
the extra reloads load the map that the module already has. A run would show
the mutant with the far die's receive map switched after the module's
transmit side enters traffic and before its receive side does, which moves
the map in the far die's information word while the module is still in the
far map step, with no transmit map switch committed. map_far_switch does
this, and ``make map-bench`` requires it to fail on a copy of revision 1.2's
RTL with the mutant. A thirteenth entry for it was refused by sign-off's
design check, so the training entry of the design file carries
``+far_switch=1`` instead, with which the training run ends with the same far
map change. In sign-off's function checks on commit 3c2594a
(``build/signoff/map_function``) the mutant check caught mutant 100 with
that run, 30 of 30 mutants in all and 18 of 20 in control logic, and left
104 and 105 as the survivors. Revision 1.3's draw holds the same mutant,
and its function checks on commit d503d62 (``build/signoff/rev13_function``)
caught it with the same run. The run record Transmit map runs at the
commitment, and mutant 100 gives the results.

Revision 1.3's draws changed with its training fixes. In ``make signoff``
on commit 94e8fba (runs/rev13_corrections.rst) the partition's draw caught
28 of 30 mutants and 18 of 20 in control logic. Its survivors are 1, the
lane check's bit 5 of lane 3 read as 0, which lane_number_bits catches
(``make rev13-mutant-1``), and 19, 95 and 96, the changes argued below as
partition 17, 95 and 96. The top's draw caught 28 of 30 and 18 of 20 in
control logic. Its survivors are 20 and 25, in the new slot agreement and
information vote, which lane_slot_pair and lane_info_votes catch (``make
rev13-mutant-20``, ``make rev13-mutant-25``), and 104 and 105, the same
changes of ``slip_count`` and ``drop_count`` as top 104 and 105 of revision
1.2's draw. 94, a reset held off in ``config_master``, is equivalent as in
revision 1.2's draw. The three catching runs are not among the twelve of
the sign-off configuration, which holds twelve at most, so the sign-off
reports keep 1, 20 and 25 as survivors.

In the arguments below a cycle is named by the core edge that ends it, as in
the Interface specification, and the signals are those of ``config_slave``,
``phase_fifo``, ``schedule_sequencer``, ``reg_port`` and ``config_master``.
The bench runs at about 10,000 core cycles a second in Verilator (the
workload run, 10,710 cycles in 1.05 s in ``build/signoff_lane_base``), so
one second of core time would take about 30 hours.

Partition 17
~~~~~~~~~~~~

With ``access[1]`` held at 1 the comparison reduces to ``access[0] == 0``,
which is true in IDLE as well as in STORE. ``rx_shadow_enable`` is then also
high in every idle cycle after an access to a receive address, because
``receive`` is registered from that access's address and held. In those
cycles the receive shadow SRAM is read at ``shadow_address``, the address of
the last access, and the sequencer's ``shadow_bank`` is loaded with the
inverse of ``rx_bank``. ``shadow_write`` is decoded apart and is not
changed, so no word is written.

A schedule access starts in cycle c, with ``command`` high in IDLE. The
design enables the shadow SRAM in cycle c as well, so the read at edge c and
the load of ``shadow_bank`` are the same in both. In cycle c + 1 (FETCH) the
enable is low in both, and ``shadow_write_data`` and ``cfg_rdata`` are taken
from the word read at edge c. A write then stores the same word in both in
cycle c + 2 (STORE). The extra reads therefore never reach the configuration port. The
active bank is read through the other SRAM. When ``rx_bank`` changes at
edge e, ``data_bank`` follows at edge e + 1, so ``slot_word`` takes the old
active SRAM's read of edge e until e + 1 and the new active SRAM's read of
edge e + 1 after it. The extra read of the new shadow SRAM, at edge e + 1 at
the earliest, comes too late to be selected. Every output is the same in
every cycle.

Partition 92 of the earlier draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From reset until the first phase tick in Align, the mutant reads entries 0
and 4 together, each pair rotating with the read pointer, and R1 holds their
OR. At that tick both load the read point ``5'b00010`` and agree from then
on, because the reset value is not loaded again before the next reset. R1
feeds the receive remap, whose word and valid reach R3 only under
``deliver``, which needs ``RX_TRAFFIC``. The slip monitor's frame mark is
also gated by ``RX_TRAFFIC``. In ``lane_training`` the lanes in step and
the steady count act only in Seek, the lane and track errors only in Check,
and the information bits only in the information groups after Check. After
reset training is IDLE until ``TRAIN_START``, and Align lasts 16 cycles and
leaves for Seek only if a tick came. Ticks come every 5 cycles (4 or 6 near
a core edge), so the first one falls in the first 6 cycles of Align, and
Seek starts at least 10 cycles later. ``steady`` lies two registers behind
R1, so the first value that Seek uses was read at least 7 cycles after the
read point was set. A module whose forwarded clock does not run stays in
Align and never reads. No output differs.

Partition 95
~~~~~~~~~~~~

The saturation acts only when ``DROP_COUNT`` holds 2\ :sup:`32` − 1 and
another word is dropped, when the mutant wraps it to 0. At most one word is
dropped in a cycle, so this needs 4,294,967,296 cycles, 4.05 s of core time
at 0.943 ns, or about 5 days of simulation. ``DROP_COUNT`` can be cleared
but not loaded.

Partition 96
~~~~~~~~~~~~

``reg_port`` loads ``access_write``, ``access_address`` and ``access_wdata``
only in the cycle a in which it accepts a request, and holds them until it
accepts the next one in cycle a'. ``config_master`` registers them into
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` in every cycle, so the new
fields are on the partition's inputs from cycle a + 2 to cycle a' + 1.
``access_valid`` is high in cycle a + 1, the module select in a + 2 and
``cfg_valid`` in a + 3 alone. The design takes the fields at edge a + 3.
The mutant takes them at every edge with ``cfg_valid`` low, so it holds the
new fields from edge a + 2, and at each later edge up to a' + 1 it takes
the same values again. The request registers therefore differ only in cycle
a + 3, and ``target``, ``schedule`` and ``receive``, which are registered
from them, only in cycle a + 4.

In cycle a + 3 ``request`` and ``command`` are 0, and in a + 4 ``command``
is still 0. Every use of the request fields is gated by ``command`` or by a
schedule access in progress: the register write, refusal and map checks,
``ARM`` and the clearing writes, the read value and the shadow enables.
``shadow_address`` differs in cycle a + 3 alone, while both shadow enables
are low. From cycle a + 5, when ``command`` is high, both hold the same
fields. The previous access has ended long before a + 2, because
``reg_port`` accepts a new request only after the acknowledge has crossed to
``reg_clk`` and the request has fallen and crossed back, more than 20 core
cycles. A core reset clears ``cfg_valid`` and the access state and leaves
the fields alone. Only the partition's own ports could show this mutant, and
the bench drives them through the top.

Top 104
~~~~~~~

``SLIP_COUNT`` saturates at 65,535 and the mutant wraps it to 0 at the next
event. An event counts only in traffic, and it clears ``RX_TRAFFIC``, so each
of the 65,536 events needs a training of both dies. The far die's Seek and
Check take at least 544 cycles, its DONE must be sent for two whole frames
(512 cycles) before LAST, and the LAST frame takes 256, so an event comes at
most once in 1,300 cycles. That is 85 million cycles, 80 ms of core time,
or about 2.4 hours of simulation. ``SLIP_COUNT`` can be cleared but not
loaded.

Top 105
~~~~~~~

The mutant forces one use of ``DROP_COUNT`` bit 26 to 0, which changes
nothing while the bit is 0. The bit first becomes 1 when 2\ :sup:`26` =
67,108,864 words have been dropped. At one dropped word a cycle this is
63.3 ms of core time, or about 1.9 hours of simulation. ``DROP_COUNT`` can
be cleared but not loaded.

Mutant 99 of the partition ends Align at the first phase tick, so Align is
shorter than 16 cycles. It is caught only by the late lane loss of module 7
in control_tracks, which relies on an Align of exactly 16 cycles (see Limits
of the bench). The specification allows a shorter Align, so this catch rests
on the timing of the present RTL.

Reset check
-----------

A separate testbench, ``tb/reset_check_tb.sv``, holds every input at 0 with
``scan_en`` at 0, asserts both resets from time 0, releases them after 32
core cycles and then checks for 600 core cycles that no valid, frame mark,
acknowledge or status output, and no data output that the specification
sets to 0 after reset, is unknown. ``scan_out`` alone is left out, because
with ``scan_en`` at 0 it shows the last flop of a chain, which can hold
schedule data from SRAM words never written. ``make reset-check`` runs it on
the RTL of both levels in the four-state simulator, and ``make
reset-check-gates`` on the routed netlists with the kit's cell models, where
every flop starts unknown. ``make reset-check-fails`` removes the reset of
``reg_ack`` from a copy of the RTL and expects the check to name it. The
check covers one release time, fixed forwarded phases and no traffic, and it
tests only for unknown values, not for the reset values themselves.

Running the bench
-----------------

From the repository root, with the RTL list, the SRAM model and the bench
list in this order:

.. code-block:: sh

   verilator --binary --timing --top-module d2d_adapter_tb -Wno-fatal \
       $(cat rtl/d2d_adapter.f) sim/fakeram_256x64.sv $(cat tb/bench.f)
   obj_dir/Vd2d_adapter_tb +test=workload +seed=1 +period_ns=0.943

The RTL instantiates the kit's clock-gate cell ``ICGx1_ASAP7_75t_R``. The
sign-off command supplies its model, and any other run needs a model of that
cell in the file list, kept outside the repository. tools/ names the
four-state simulator.

Limits of the bench
-------------------

The following are not checked, or are checked under an assumption:

* The crossbar is checked with ``SEG_WIDTH`` at 16, the planned value. A
  build at 32 needs ``+seg_width=32`` on every run.
* ``RX_COUNT`` is read only after training. Its value before the receive
  count is loaded is not stated.
* The late lane losses in control_tracks are timed from where the check
  window closes in the present RTL (545 cycles after the far die's first
  pattern word, 553 after the block's own). The specification allows the
  Align step to be shorter than 16 cycles, and a design that uses this
  needs new times.
* ``phy_tx_ctl<m>`` is compared only in traffic and in reset, and
  ``scan_out`` is not observed.
* Three lost edges in a row are expected to be found by the monitor, as the
  Slip detection section and the hazard table state.
* Synchroniser uncertainty is not modelled. The bench treats a forwarded
  edge within 20 ps of a core edge as near-coincident. The retrain_edge run
  therefore brings out the other choice of read point by moving the edge
  6 ps across the core edge between the two trainings, well inside the
  uncertainty that the specification allows. In RTL simulation the phase
  measurement then resolves to the other cycle, so a design that measures
  the phase again on retraining fails the run by one cycle, and one that
  keeps the first training's read point passes it. The latency recorded
  before the lane fails is that after the drift, with the read point of the
  first training.
* The specification states no duty cycle for ``fwd_clk<m>``. Because every
  input is sampled on a rising edge, the bench takes any high time to be
  allowed, and the frames run gives module 0 a high time of a quarter period.
* The ``ARM`` writes of the frames run are timed from the present register
  path, in which a module takes a write 23 cycles after the register port's
  first sample of the request. A different path needs a new value. The checks
  hold for any path, but then no longer meet the cycle before a boundary.
* After the information lane is cut in the frames run, transmit words are
  not compared, because a torn information word can load any transmit map.

Weaknesses found by reading the RTL
-----------------------------------

A reading of the Interface specification against the RTL after the R2-5
change found the weaknesses below. The first three were found by reasoning
alone. Only the first is covered by bench runs, those of revision 1.2, and
the others are not.

* A transmit map switch armed for the first traffic frame can apply to one
  word only, when the reload of the map by a group that shows DONE falls in
  the cycle of the top's slot 2 of that frame (``lane_training.sv``, the Map
  step). This is the erratum of revision 1.1, and revision 1.2 corrects it
  (Interface specification, Revisions and errata). Runs map_first,
  map_earlier, map_retrain and map_cancel_commit fail on revision 1.1.
* A slip found before transmit traffic clears ``TRAINING``. The module
  then sends 0 until the next ``TRAIN_START``, and the far die waits with
  no time limit.
* A forwarded clock that stops can deliver up to five old words before
  ``CLOCK`` is raised.
* The reference model loads the receive frame count at the group's last
  slot and takes DONE from the Map step's group, where the RTL loads it
  after slot 9 and does not check that group. The model can therefore set
  ``FAR_DONE``, and with it ``LAST``, up to one group earlier than the RTL.
  The bench compares against the specification, not against the model.
