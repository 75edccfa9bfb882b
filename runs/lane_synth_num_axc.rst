Lane synthesis 1: container count
=================================

The first synthesis of the whole lane, at the slow corner with the functional constraints, came
out far above the planned 15,000 cells with ``NUM_AXC`` at 16. The specification accepts 8 to 24
containers and lets the count follow the size, because eight containers of 60 bits fill the
480-bit IQ block as well as sixteen of 30 do.

.. code-block:: text

   NUM_AXC 16: cells 58,061, registers 11,523
   NUM_AXC  8: cells 48,182, registers 9,765

Cause
-----

Most of the lane does not scale with the container count: the downlink staging FIFO (2,048 bits),
the two 480-bit IQ registers of the demapper and of playout, their extraction and placement
shifters, and the uplink staging buffer (1,024 bits). Per-container state (mapping, offsets,
depth, counters, slot flags, demapper carries) costs about 1,235 cells a container.

Fix
---

``NUM_AXC`` is 8. The downlink ingress was then reworked to read its FIFO through one even and one
odd 64-bit port in place of two 32:1 chunk ports, and to drop two 128-bit holding registers
(lane_downlink 27,005 to 25,604 cells).

=========================  ============  ===========
Figure                     NUM_AXC 16    NUM_AXC 8
=========================  ============  ===========
cells                      58,061        47,099
of which buffers and ties  not taken     4,618
registers                  11,523        9,723
=========================  ============  ===========

The 47,099 cells are the flow's synthesis at the commit that added the flow (``make synth-lane``).
Sign-off's size check passed on them (at most 1.5 times the 30,000 of the lane's limits). The lane
remains about three times the plan's estimate; see the specification's Levels section.

Not checked: clock-gate inference, which a trial on the downlink alone cut by a further 6,000
cells, was not adopted, because its gates were mostly refused for late enables at the lane level.
