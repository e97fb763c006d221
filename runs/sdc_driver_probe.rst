..
   ---------------------------------------------------------------------------
   sdc_driver_probe.rst
   Bus pin edges through write_sdc, one-buffer probe
   ---------------------------------------------------------------------------

=====================================
Bus pin edges through write_sdc
=====================================

The 40 bidirectional bus pins of Zlin-L2VC carry the edge of the other
agent's pad by ``set_input_transition``, with four different values: 2.442 ns
rise and 2.508 ns fall for max, 1.183 ns rise and 1.194 ns fall for min
(Zlin-L2VC interface specification, section 8.2). The effective SDC that the
sign-off session writes back with ``write_sdc`` holds no
``set_input_transition`` line at all, in any of the 9 scenes of run 31. The
probe below finds which part of the constraint is lost.

1. Probe
========

The probe netlist contains one ``inout`` port (``pin_io``), driven by an
``sg13g2_ebufn_2`` and read by an ``sg13g2_buf_1``, and one input port
(``din``) read by an ``sg13g2_buf_1``. Both buffers feed one flop, and the
flop drives the tri-state buffer. The kit's slow Liberty
(``sg13g2_stdcell_slow_1p08V_125C``) is read in OpenROAD 26Q2. The SDC gives
both ports a 25 ns clock, the bus input delays, a 10 pF load on the outputs
and the four bus edges.

The edge that the timer applies is read at the port's inward vertex (a
bidirectional port has a second vertex for the tri-state driver) and in
``report_checks -fields slew``. The constraints are then written by
``write_sdc`` and its ``set_input_transition`` lines are counted. The same is
repeated after the edges are set again in three other patterns.

2. Results
==========

The edges applied and the lines written are listed below for each pattern.
The last pattern is set on a third port (``enable_n``) only.

=====================================  ==========================  ===============================  =============
Pattern (rise max, fall max,           Applied at ``pin_io``       Applied at ``din``               Lines written
rise min, fall min, ns)                (inout)                     (input)
=====================================  ==========================  ===============================  =============
2.442, 2.508, 1.183, 1.194 (bus pins)  2.442 2.508 1.183 1.194     2.442 2.508 1.183 1.194          0
2.508, 2.508, 1.183, 1.183             2.508 2.508 1.183 1.183     2.508 2.508 1.183 1.183          4, both ports
2.442, 2.508, 1.183, 1.183             2.442 2.508 1.183 1.183     2.442 2.508 1.183 1.183          0
2.442, 2.508, unset, unset             not read                    not read                         2, ``enable_n``
=====================================  ==========================  ===============================  =============

The timer applies the bus edges at the ``inout`` port exactly as at the input
port, in both analyses:

.. code-block:: text

   PROBE table    pin_io bidirect 2.442 2.508 1.183 1.194
   PROBE table    din    input    2.442 2.508 1.183 1.194
   WRITTEN table 0 set_input_transition lines
   Path Type: max
      2.442    0.000   12.500 ^ pin_io (inout)
   Path Type: min
      1.194    0.000    2.000 v pin_io (inout)

With rise equal to fall for each limit, the lines are written for both ports:

.. code-block:: text

   WRITTEN paired set_input_transition -min 1.183 [get_ports {din}]
   WRITTEN paired set_input_transition -max 2.508 [get_ports {din}]
   WRITTEN paired set_input_transition -min 1.183 [get_ports {pin_io}]
   WRITTEN paired set_input_transition -max 2.508 [get_ports {pin_io}]
   WRITTEN paired 4 set_input_transition lines

3. Cause
========

The port direction is not the cause. ``write_sdc`` writes an input transition
when only some of the four values are set, when rise equals fall for each
limit, or when min equals max for each edge. When all four are set and
neither pair matches, it writes nothing, for an input port and an ``inout``
port alike. The bus edges are such a set, so the effective SDC of every
sign-off scene holds none of them, although the timer applies them. The
reason given in the pending row of the sign-off check ``sdc:driver``, that no
line is written for a port that meets a pad, is therefore not borne out by the
probe. The row's other reason, that the check does not take
``set_input_transition`` at a pad port, cannot be judged from the probe.

4. Possible fix
===============

Constraining both edges at the larger slow value for max (2.508 ns) and at the
smaller fast value for min (1.183 ns) would survive ``write_sdc``, as the
second pattern shows. It is pessimistic by 0.066 ns on the rise edge for setup
and by 0.011 ns on the fall edge for hold, and it would change the edges that
section 8.2 of the interface specification states. Whether the sign-off check
then passes was not run.

5. Not checked
==============

The probe covers OpenROAD 26Q2 and ``set_input_transition`` only. Other
commands that hold a value per edge and limit were not probed for the same
loss.
