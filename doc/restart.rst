===========================
Chinook-FHG restart results
===========================

When a PHY loses lock, ``phyN_los`` resets lane *N*'s receive side and its
core-side link logic at once, even with ``clk_rxN`` stopped. The transmit side
is not reset. It stops with ``clk_txN`` and keeps its counters. When lock
returns, the framer acquires at the first hyperframe marker after ``phyN_los``
falls, at most one hyperframe (66.67 us) later, and the first uplink packet
completes 16 basic frames (4.17 us) after that. When ``clk_txN`` returns, the
transmit side finds its play slot off by more than one at the first
synchronized hyperframe tick of local time and realigns to it, which also takes
at most one hyperframe. The Chinook-FHG specification, section Resets, gives
the sequence.

The requirement is that, with all four lanes at full load, a lane whose
``clk_rx`` and ``clk_tx`` stop for 20 us resumes within two hyperframes
(133 us) of word lock, while the other lanes show no sample error and no drop.
Four runs of the testbench, one per lane, show it.

Set-up
======

Each run is ``test=restart`` with ``+lane=0`` to ``+lane=3`` (the restart
entries of ``tests/cases/bench_runs.txt``). After a chip reset, every lane
carries eight containers of 60 bits, which fill the 480-bit IQ block, with
every flow enabled in both directions. The fabric sends each container a
downlink packet every 16 basic frames, 30 frames ahead of its presentation
time, so every lane runs at full load both ways. Once all four lanes play
aligned frames and every uplink flow runs, the run does the following on the
chosen lane.

#. ``phyN_los`` rises, and 20 ns later ``clk_rxN`` and ``clk_txN`` stop low.
#. The clocks stay stopped for 20 us. The PHY model keeps its own hyperframe
   timing meanwhile, as a far end that goes on sending, so the words of those
   20 us are lost.
#. The clocks restart. Within the next few cycles ``clk_txN`` is shifted to
   rise 0.3 ns before a ``clk_core`` edge if it rose in the first half of the
   ``clk_core`` period before the stop, and 0.3 ns after one otherwise, so
   that the two ports of the jitter buffers meet at both phases in one run.
#. ``phyN_los`` falls at word lock. For lanes 0 to 2 word lock comes 2 us
   after that, and for lane 3 it comes 2 ``clk_rx`` cycles and 1.1 ns after
   the PHY has sent a hyperframe marker.

Lanes 0 to 2 stop 12, 25 and 38 us after one of their hyperframe markers, so
word lock falls at three phases of the hyperframe. Lane 3 stops 21 us before a
marker, so its clocks return about 1 us before that marker and word lock
follows it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Clocks stopped (us)
     - Clocks restarted (us)
     - Word lock (us)
   * - ``test=restart +lane=0``
     - 28.13
     - 48.15
     - 50.19
   * - ``test=restart +lane=1``
     - 42.19
     - 62.21
     - 64.25
   * - ``test=restart +lane=2``
     - 56.49
     - 76.51
     - 78.55
   * - ``test=restart +lane=3``
     - 65.46
     - 85.48
     - 86.49

Times are from the start of simulation.

Measurements
============

Both figures count from word lock, the fall of ``phyN_los``.

* Uplink resumed: the last beat on ``m_axis`` of the lane's first uplink
  packet whose frames were all received after the loss of lock.
* Playout resumed: the first of 16 consecutive basic frames at
  ``phyN_tx_data`` that are all correct. A correct frame has the index of the
  current local frame, has word 0 at the pins at most 7 ``clk_tx`` cycles
  after the local basic-frame start, and carries every container's field as
  the reference model expects it.

Results
=======

All four runs pass on the RTL with 0 errors. The sign-off command's gatesim
check runs the same four runs on the synthesized and on the routed netlist of
each level, from three random starts and from all ones, in its whole runs. In
the lane's run, lane 0 is the lane's netlist and the other lanes are RTL. In
the top's run, the top is its netlist and the four lanes are RTL. The netlist
figures come from those whole sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 10 12 26

   * - Run
     - Uplink resumed (us)
     - Playout resumed (us)
     - Limit (us)
     - Other lanes
     - Synthesized and routed netlists
   * - ``test=restart +lane=0``
     - 37.27
     - 35.84
     - 133
     - 0 errors
     - the same (both release runs, ``release_1.0``)
   * - ``test=restart +lane=1``
     - 24.52
     - 21.77
     - 133
     - 0 errors
     - the same (both release runs, ``release_1.0``)
   * - ``test=restart +lane=2``
     - 11.51
     - 7.48
     - 133
     - 0 errors
     - the same (both release runs, ``release_1.0``)
   * - ``test=restart +lane=3``
     - 71.55
     - 66.20
     - 133
     - 0 errors
     - the same (both release runs, ``release_1.0``)

The last column gives the gate-level runs of the release runs of both levels (``fhg_lane`` and
``fhg_top`` with ``--release``), which print the same figures as the RTL for every lane, on the
synthesized and on the routed netlist, from all four starting states (ones and three seeds).

.. list-table:: Checked on the RTL in each run
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Frames played and checked, other lanes
     - Uplink packets checked, all lanes
     - Downlink packets sent and accepted
   * - ``test=restart +lane=0``
     - 306 per lane
     - 496
     - 608
   * - ``test=restart +lane=1``
     - 306 per lane
     - 520
     - 608
   * - ``test=restart +lane=2``
     - 306 per lane
     - 545
     - 608
   * - ``test=restart +lane=3``
     - 563 per lane
     - 948
     - 1,120

Lane 3 run
==========

Lane 3 is the slowest case for both directions. Its word lock comes just after
a marker, and ``phy3_los`` holds the receive reset for 2 more ``clk_rx``
cycles, so the framer leaves reset after that marker has passed. It hunts
through a whole hyperframe and acquires at the next marker 66.67 us later. The
16 basic frames of the first packet take another 4.17 us, and reading, staging,
arbitration and the transfer on ``m_axis`` take about 0.7 us, which gives
71.55 us. Its clocks also return at 85.48 us, just after the local hyperframe
tick at about 84.95 us, so playout realigns only at the next tick, about
151.6 us into the run, and plays correct frames from 152.69 us. Lanes 0 to 2
restart their clocks before that first tick, so all three realign at it and
play correct frames from about 86.0 us.

.. code-block:: text

   [65462 ns] lane 3: phy_los high, clk_rx and clk_tx stopped for 20 us
   [85482 ns] lane 3: clocks restarted
   [85516 ns] lane 3: clk_tx rises 0.300 ns after clk_core
   [86488 ns] lane 3: word lock (phy_los low)
   [158359 ns] lane 3: first new uplink packet 71.55 us after word lock
   [158359 ns] lane 3: aligned playout 66.20 us after word lock
   [167987 ns] lane 0: 563 played frames checked, 285 uplink packets, word 0 at local time phase 5..5
   [167987 ns] lane 3: 207 played frames checked, 102 uplink packets, word 0 at local time phase 5..6
   [167987 ns] 948 uplink packets checked, 1120 downlink packets sent, 0 errors
   BENCH PASS

The figure stays 61 us under the limit. A later word lock within the same
hyperframe only shortens the hunt.

What is compared
================

On the three other lanes, throughout each run:

* every basic frame played at the PHY pins, against the reference model: its
  index, the phase of word 0 against local time, and every container's field,
  either the data of the downlink packet for that slot or zero for an empty
  slot
* every uplink packet on ``m_axis``: header fields, length and capture time,
  and a payload equal to the next 16 frames that the PHY sent for that
  container, so a missing, repeated or corrupted frame fails
* that no lane's transmit stream stops for more than 160 ``clk_core`` cycles

In every lane, the restarted one included, the two-port SRAM wrapper's
simulation check fails the run if one port reads a word within one clock
period of the other port's write to it. No such pair occurred. The closest
write and read of one word were about 400 ns apart in the receive buffers and
4.0 us apart in the jitter buffers.

At the end of each run, after the downlink has drained:

* ``DL_PACKETS``, ``DL_DISCARDS``, ``UL_DISCARDS`` and ``UL_PACKETS`` against
  the reference model
* ``DROPS_LATE``, ``DROPS_EARLY`` and ``DL_LENGTH_ERRORS`` of every lane
  against the model, which for the other lanes is 0, and ``UL_OVERRUNS`` at 0
  on the other lanes
* ``LANE_STATUS``: link up and running on all four lanes, and no lane in loss
  of lock
* every uplink flow of every lane running again, the restarted lane's included

On the restarted lane, the bench accepts any value of the drop counters and of
``UL_OVERRUNS``. Its played frames are checked from the 16-frame run onward.
After the loss of lock, each of its uplink packets must either be the next
packet of its flow, staged whole before the loss of lock, or hold only frames
received after word lock.

Not covered
===========

These runs do not cover two lanes restarting together, a far end whose
hyperframe phase changes across the stop, or clocks that return with an offset
in frequency. The depth loop with ``clk_tx`` 100 ppm fast is covered by
``test=depth``, and loss of lock in the middle of packets by ``test=los``.
