ECO 1 bench 2: uplink give-up lag and the top's surviving mutants
==================================================================

The specification now gives the uplink reader's give-up lag of 31 frames, so the three surviving
mutants of the top's draw (run record ECO 1 bench 1) were taken up again. Each mutant was planted
by hand in a scratch copy of the patched sources and run with the simulator.

New run
-------

``test=giveup`` runs each lane in turn alone, with the mixed map. It holds ``m_axis`` from frame
3 of a group until a few cycles after the group two later has reached the give-up lag, twice per
lane, with releases 4 and 10 cycles after that moment. The bench takes the moment from the PHY
source, as the last word of frame first + 30 at the pins plus 23 cycles, the latest delay seen to
the reader's count. While ``m_axis`` is held the reader waits on container 0 of that group (16
bits), whose copy takes about 11 cycles once the port moves. The run checks that no packet of the
held group leaves, that every packet of the next group does, and that ``UL_OVERRUNS`` equals the
number of packets that did not leave. It is in ``eco/eco1_runs.txt`` and in both ECO design files.

A first version ran lane 2 alone. The sign-off command's mutant run (below) still listed survivor
11, because it plants the mutant in ``u_lane0`` only, so the run now covers every lane.

.. list-table:: ``test=giveup``, packets sent of the four groups around each hold, lane 0
   :header-rows: 1
   :widths: 30 35 35

   * - Copy
     - Groups of frames 67, 83, 99, 115 (first hold)
     - ``UL_OVERRUNS`` of each lane, expected
   * - Released RTL
     - 6, 0, 0, 0, PASS
     - 36, 36
   * - Patched RTL
     - 6, 0, 0, 0, PASS
     - 36, 36
   * - Patched RTL with survivor 11 in every lane
     - 6, 0, 0, 1, FAIL
     - 34, 34

The mutant's first failure::

   ERROR 50234 ns: lane 0: 1 packets of frames 115.. sent, after the reader reached the give-up lag of 31 frames
   first failing check at 50234 ns: lane 0: 1 packets of frames 115.. sent, after the reader reached the give-up lag of 31 frames

The same check failed at both holds of every lane. A probe of the readers in the scratch copy
(not committed) showed why. At lane 0's first hold the patched reader gave up the held group in
cycle 4696 and ``m_axis_tready`` rose in cycle 4701. The mutant finished copying container 0 in
cycle 4712 and gave up the other five in cycle 4729, 32 frames on. Over the eight holds the design
gave up the held group 4 to 11 cycles before the release, and the mutant's copy ended 11 to 17
cycles before its own give-up. The released RTL passes, since the ECO does not change the reader.

Zero IQ before the realignment
------------------------------

``test=reenable`` now also checks that every BF whose word 0 leaves before the hyperframe tick
after a lane enable carries zero IQ, which the specification states for the time before playout
realigns. A scratch copy of the patched RTL in which playout reads slots before its first
realignment (the ``aligned`` term taken out of ``lane_playout``'s reads) failed it, and so does
the released RTL, where the run is a listed miss. The released run's first failure moved from
219361 ns to an earlier frame::

   ERROR 148277 ns: lane 0 playout: basic frame 22 sent before the realignment carries IQ data

.. list-table:: ``test=reenable``
   :header-rows: 1
   :widths: 34 33 33

   * - Copy
     - Verdict
     - Frames with IQ before the tick
   * - Released RTL
     - FAIL, 110 errors, 22 port collisions
     - on lanes 0, 1 and 2 (4 printed for each), none on lane 3
   * - Patched RTL
     - PASS
     - 0
   * - Patched RTL, playout reading before it realigns
     - FAIL, 22 port collisions
     - on lanes 0, 1 and 2, from 148277 ns

Survivor 13 is an equivalent mutant
-----------------------------------

Survivor 13 ties ``emit_last`` to 1 where the depacketizer reloads ``quiet[lane]``, so the quiet
count of a lane is reloaded with 5 on every payload beat sent to it instead of on its last beat.
The count is read only through ``lane_free``, in a cycle with ``take_decision``. A decision is
taken in the cycle of a packet's first emitted beat, which reads the count before that cycle's
reload, and no decision is taken again until the cycle after the packet's last emitted beat,
because ``decision_held`` stays set to the packet's last beat and ``flush_pending`` blocks a
decision in its tail beat. Every packet that emits a beat to a lane ends with a beat that has
``emit_last`` set, which reloads the count with 5 in both versions. The two counts therefore
differ only between a packet's first and last beat, where nothing reads them, and no port can
tell the mutant from the design. No test was added for it.

Survivor 96 is not caught
-------------------------

Survivor 96 inverts bit 2 of ``quiet[lane] - 3'd1``, so the count steps from 5 to 0 and the top
trusts a lane's ``dl_ready`` 1 cycle after the lane's last beat instead of 5. This breaks the
lane port rule of the interface document (the next packet to a lane no earlier than 4 cycles
after the previous one ended). The top-level bench cannot see that rule, since a bench that the
sign-off command runs must not reach inside the design. Scratch runs sent 24 packets of one
16-byte beat (length errors) back to back to each lane, and 24 more that alternated with full
packets, with downlink traffic on all lanes. Trains on lane 2 with the mixed map alternated
one-beat packets with 16-bit and 18-bit packets and with full ones. All passed on the mutant.

.. list-table:: Scratch runs of one-beat packets back to back, probe of lane 2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Patched RTL
     - With survivor 96
   * - Shortest spacing of two decisions for one lane
     - 6 cycles
     - 3 cycles
   * - Most staging beats promised
     - 14
     - 17 of 16
   * - Most packets queued
     - 1
     - 7 of 8
   * - Bench verdict
     - PASS
     - PASS

With the mutant, a beat lands on the staging entry of the oldest live beat. That beat is the first
of the packet that the writer is writing, and the writer read it several cycles earlier, so no
sample changes. The queue of packets has one entry to spare at its limit, and the runs reached at
most 7 of its 8 entries. At the top's ports the mutant changes only when ``s_axis_tready``
falls, which the specification leaves to the internal pipeline. No run was added, since none was
seen to fail, and O4 stays open for this survivor.

Sign-off mutant run
-------------------

``signoff run signoff/fhg_top_eco1.toml --only mutants -j 4`` on the ECO's sources with the
first, lane 2 version of ``test=giveup`` (666 s) passed the check and still named two survivors::

   PASS  mutants      2 of 2 items passed, 666 s
   survivor 11 (all): .../rtl/lane/lane_ul_reader.sv:78: u_lane0.u_uplink.u_reader.frames_seen[3] stuck at 0 in 'frames_seen - {read_packet, 4'd0}'
   survivor 96 (control): .../rtl/top/top_depacketizer.sv:362: bit 2 of 'quiet[lane] - 3'd1' inverted in 'quiet[lane] <= quiet[lane] - 3'd1;'

The same command after ``test=giveup`` covered every lane (570 s) caught survivor 11 with that run
and left survivor 96::

   PASS  mutants      2 of 2 items passed, 570 s
   note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 96 (control): .../rtl/top/top_depacketizer.sv:362: bit 2 of 'quiet[lane] - 3'd1' inverted in 'quiet[lane] <= quiet[lane] - 3'd1;'

.. list-table:: Mutants of the top's draw (from ``mutants.csv`` of each run)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - All, caught
     - Control, caught
     - Survivors
   * - ``test=giveup`` on lane 2 only
     - 29 of 30
     - 19 of 20
     - 11, 96
   * - ``test=giveup`` on every lane
     - 30 of 30
     - 19 of 20
     - 96

In both runs the command set survivor 13 aside by its own rule and drew another mutant in its
place, which agrees with the reasoning above.

Results
-------

``make eco-bench`` ends with::

   eco-bench: 3 listed misses on the released RTL
   17 passed, 0 failed

On the released copy ``test=giveup`` passes and ``test=reenable``, ``test=gaps`` and ``test=trim``
fail as listed. On the patched copy all 16 runs pass. A Verilator build of the patched copy
(``--binary --timing``, as the sign-off command builds the bench) also passed all 16 runs,
``test=giveup`` in 4.5 s.

Not checked
-----------

The release offsets of ``test=giveup`` rest on the delay from a frame's last word to the reader's
count, measured on lane 2 (22 to 23 cycles), which held on the other lanes too. The writer's bound
with gaps, first word by cycle 50 of frame first − 5, was derived in the specification from the
writer's latencies and was checked only through the closest approach that ``test=gaps`` measures.
The check of zero IQ covers only BFs whose word 0 leaves before the tick, not the few between the
tick and the realignment. The 16 runs took 46 s together in Verilator while the mutant run loaded
the machine, and the ECO's design files list 16 runs, where the sign-off command's bench check
allows twelve runs and 40 s. The bench check itself was not run, nor were synthesis, equivalence
or timing of the patched lane.
