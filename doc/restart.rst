===========================
Chinook-FHG restart results
===========================

When a PHY loses lock, ``phyN_los`` resets lane *N*'s receive side and its
core-side link logic at once, even with ``clk_rxN`` stopped. The transmit side
is not reset, and its counters stop with ``clk_txN``. About 9 ``clk_core``
cycles after the stop, a watch on ``clk_core`` sees it and drops the transmit
alignment, which clears playout's read pipeline and IQ blocks while the clock
is stopped. From the clock's return to the next hyperframe tick the lane sends
hyperframes with zero IQ blocks and reads no jitter-buffer word, and at that
tick it realigns to local time. A tick that passes while ``clk_txN`` is stopped
is not taken when the clock returns, as the lane 3 test below shows. When lock returns, the
framer acquires at the first hyperframe marker after ``phyN_los`` falls, at
most one hyperframe (66.67 us) later, and the first uplink packet completes
16 basic frames (4.17 us) after that. The Chinook-FHG specification gives the
sequence in the sections Resets and Downlink, and the Chinook-FHG interface in
the section PHY ports.

The requirement is that, with all four lanes at full load, a lane whose
``clk_rx`` and ``clk_tx`` stop for 20 us resumes within two hyperframes
(133 us) of word lock, while the other lanes show no sample error and no drop.
One bench run of four tests, one test per lane, shows it.

Set-up
======

The run is ``test=restart:0,restart:1,restart:2,restart:3``, which runs the
tests ``restart:0`` to ``restart:3`` in turn. Every figure in this document
comes from that run in the sign-off command's bench, on the RTL and testbench
of commit 6fa808a, which the layout of release 1.4 carries. The lane's and the
top's sign-off configurations both run it, and their logs print the same lines.

Each test starts from a chip reset, after which every lane carries eight
containers of 60 bits, which fill the 480-bit IQ block, with every flow enabled
in both directions. The fabric sends each container a downlink packet every
16 basic frames, 30 frames ahead of its presentation time, so every lane runs
at full load both ways. Once all four lanes play aligned frames and every
uplink flow runs, the test does the following on its lane.

#. ``phyN_los`` rises, and 20 ns later ``clk_rxN`` and ``clk_txN`` stop low.
#. The clocks stay stopped for 20 us. The PHY model keeps its own hyperframe
   timing meanwhile, as a far end that goes on sending, so the words of those
   20 us are lost.
#. The clocks restart. Within the next few cycles ``clk_txN`` is shifted to
   rise 0.3 ns before a ``clk_core`` edge if it rose in the first half of the
   ``clk_core`` period before the stop, and 0.3 ns after one otherwise, so
   that the two ports of the jitter buffers meet at both phases.
#. ``phyN_los`` falls at word lock. For lanes 0 to 2 word lock comes about
   2 us after the restart, and for lane 3 it comes 2 ``clk_rx`` cycles and
   1.1 ns after the PHY has sent a hyperframe marker.

Lanes 0 to 2 stop 12, 25 and 38 us after one of their hyperframe markers, so
word lock falls at three phases of the hyperframe. Lane 3 stops 21 us before a
marker, so its clocks return about 1 us before that marker and word lock
follows it.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Test
     - Start (us)
     - Loss of lock (us)
     - Clocks restarted (us)
     - Word lock (us)
   * - ``restart:0``
     - 0
     - 28.134
     - 48.154
     - 50.187
   * - ``restart:1``
     - 100.881
     - 142.971
     - 162.991
     - 165.031
   * - ``restart:2``
     - 201.759
     - 258.312
     - 278.332
     - 280.370
   * - ``restart:3``
     - 302.638
     - 368.065
     - 388.085
     - 389.092

Times are from the start of the simulation. Loss of lock is the rise of
``phyN_los``, and the clocks stop 20 ns after it. Before the stop ``clk_tx``
rose 0.230, 7.048, 1.310 and 7.928 ns after ``clk_core`` on lanes 0 to 3, and
after the restart 7.838, 0.300, 7.838 and 0.300 ns after it.

Measurements
============

Both figures count from word lock, the fall of ``phyN_los``.

* Uplink resumed: the last beat on ``m_axis`` of the lane's first uplink
  packet whose frames were all received after the loss of lock.
* Playout resumed: the first of 16 consecutive basic frames at
  ``phyN_tx_data`` that are all correct. A correct frame has the index of the
  current local frame, has word 0 at the pins at most 7 ``clk_core`` cycles
  after the local basic-frame start, and carries every container's field as
  the reference model expects it.

Results
=======

The run passes on the RTL with 0 errors. The sign-off command's gatesim check
runs the same bench run on the synthesized and the routed netlists in its whole
runs, and no figure from such a run on this RTL is given here.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 14 24

   * - Test
     - Uplink resumed (us)
     - Playout resumed (us)
     - Limit (us)
     - Other lanes
   * - ``restart:0``
     - 37.27
     - 35.84
     - 133
     - 0 errors
   * - ``restart:1``
     - 24.56
     - 21.87
     - 133
     - 0 errors
   * - ``restart:2``
     - 11.52
     - 7.42
     - 133
     - 0 errors
   * - ``restart:3``
     - 71.55
     - 66.23
     - 133
     - 0 errors

The run prints its counts once, at its end, so they cover all four tests. A
lane's played frames include those of its own test from the 16-frame run on.

.. list-table:: Checked on the RTL over the whole run
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lane
     - Frames played and checked
     - Uplink packets checked
     - Word 0 after the local basic-frame start (``clk_core`` cycles)
   * - 0
     - 1,242
     - 640
     - 5 to 6
   * - 1
     - 1,297
     - 649
     - 5 to 6
   * - 2
     - 1,350
     - 673
     - 5 to 6
   * - 3
     - 1,124
     - 547
     - 5 to 6

In all, 2,509 uplink packets were checked, and 2,944 downlink packets were sent
and all 2,944 accepted, with a lead of 20 to 30 frames at the presentation-time
check.

Lane 3 test
===========

Lane 3 is the slowest case for both directions. Its word lock comes just after
a marker, and ``phy3_los`` holds the receive reset for 2 more ``clk_rx``
cycles, so the framer leaves reset after that marker has passed. It hunts
through a whole hyperframe and acquires at the next marker 66.67 us later. The
16 basic frames of the first packet take another 4.17 us, and reading,
staging, arbitration and the transfer on ``m_axis`` take about 0.7 us, which
gives 71.55 us.

The frame pulse of each test sets local time to 40,660, 300 cycles before a
hyperframe start, so the hyperframe ticks of the lane 3 test fall at about
320.92, 387.58 and 454.25 us. Lane 3's clocks return at 388.085 us, about
0.50 us after the tick at 387.58 us, which passed while ``clk_tx3`` was
stopped. That tick's toggle reaches playout as the clock returns, in the three
``clk_tx`` edges after the alignment's clear releases in which playout takes
no tick, so the lane sends zero IQ blocks until the tick at 454.25 us realigns
it, and correct frames are played from 455.32 us. No tick passes during the stops of lanes 0 to 2, so each of them
realigns at the first tick after its clocks return (about 84.95, 185.82 and
286.70 us) and plays correct frames about 1.1 us later (from 86.03, 186.90 and
287.79 us).

.. code-block:: text

   [368065 ns] lane 3: phy_los high, clk_rx and clk_tx stopped for 20 us
   [388085 ns] lane 3: clocks restarted
   [388120 ns] lane 3: clk_tx rises 0.300 ns after clk_core
   [389092 ns] lane 3: word lock (phy_los low)
   [460963 ns] lane 3: first new uplink packet 71.55 us after word lock
   [460963 ns] lane 3: aligned playout 66.23 us after word lock
   [463046 ns] uplink flows running
   [470590 ns] lane 3: 1124 played frames checked, 547 uplink packets, word 0 at local time phase 5..6
   [470590 ns] 2509 uplink packets checked, 2944 downlink packets sent, 0 errors
   BENCH PASS

The figure stays 61 us under the limit. A later word lock within the same
hyperframe only shortens the hunt.

What is compared
================

On the three other lanes, throughout each test:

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
period of the other port's write to it. No such pair occurred in any of the
twelve macros. The closest write and read of one word were 399.4 ns apart in
the receive buffers and 4.70 us apart in the jitter buffers.

At the end of each test, after the downlink has drained:

* ``DL_PACKETS``, ``DL_DISCARDS``, ``UL_DISCARDS`` and ``UL_PACKETS`` against
  the reference model
* ``DROPS_LATE``, ``DROPS_EARLY`` and ``DL_LENGTH_ERRORS`` of every lane
  against the model, which for the other lanes is 0, ``UL_OVERRUNS`` at 0 on
  the other lanes, and ``TRIMS`` at 0 on every lane
* ``LANE_STATUS``: link up and running on all four lanes, and no lane in loss
  of lock
* every uplink flow of every lane running again, the restarted lane's included

On the restarted lane, the bench accepts any value of the drop counters and of
``UL_OVERRUNS``. Its played frames are checked from the 16-frame run onward, so
the zero IQ blocks between the clock's return and the realignment are not
checked here. After the loss of lock, each of its uplink packets must either
be the next packet of its flow, staged whole before the loss of lock, or hold
only frames received after word lock.

Not covered
===========

These tests do not cover two lanes restarting together, a far end whose
hyperframe phase changes across the stop, or clocks that return with an offset
in frequency. The zero IQ blocks from the return of ``clk_tx`` to the
realignment are checked by ``test=txstop``, the depth loop with ``clk_tx``
100 ppm fast by ``test=depth``, and loss of lock in the middle of packets by
``test=los``.
