..
   ---------------------------------------------------------------------------
   liberty_bidirectional.rst
   Missing arcs on the bidirectional pins of the timing models
   ---------------------------------------------------------------------------

===================================================
Timing models without arcs on the bidirectional pins
===================================================

1. Finding
==========

The Liberty models written by the views step of run 31 have no timing group
on any of the 40 bidirectional bus pins (``bus_ad[31:0]``, ``bus_par[3:0]``,
``bus_rdy_n``, ``bus_shd_n``, ``bus_dty_n``, ``bus_rty_n``). The views report
of that run lists them, with ``test_mode`` and ``scan_en``:

.. code-block:: text

   Liberty slow_1p08V_125C: 65 pins, 30 arc sets, 42 signal pins without an arc
     without an arc: {bus_ad[0]} {bus_ad[10]} ... bus_rty_n bus_shd_n scan_en test_mode

The pins are present with ``direction : inout`` and a capacitance of
0.3881 pF, but with no ``timing()`` group.

2. Cause
========

The cause is OpenSTA's ``write_timing_model`` (``search/MakeTimingModel.cc``),
not the constraints. It looks for input arcs only on ports whose direction
is exactly input, and for output arcs only on ports whose direction is
exactly output:

.. code-block:: c++

   // MakeTimingModel::findTimingFromInputs
   if (network_->direction(input_port)->isInput())
     findTimingFromInput(input_port);

   // MakeTimingModel::findOutputDelays and findClkedOutputPaths
   if (network_->direction(output_pin)->isOutput()) {

``PortDirection::isInput()`` is ``this == input_`` and ``isOutput()`` is
``this == output_``. The functions that include bidirectional ports are
``isAnyInput()`` and ``isAnyOutput()``, and the model writer calls neither.
A bidirectional port therefore gets its pin and capacitance from
``makePorts`` and nothing else. The current OpenSTA sources read the same
way, and the installed OpenROAD (26Q2) behaves the same way.

The timer itself times these ports normally. Sign-off met setup and hold on
them in run 31, and in the probe below ``report_checks`` finds the paths
from and to the bidirectional port.

3. Probe
========

The probe has one ``sg13g2_IOPadInOut30mA`` pad on port ``data``, which
feeds one flop and is driven and enabled by two others. Beside it are an
input pad and an output pad. The clock is 25 ns, with input and output
delays on ``data``. The table below shows the arcs that ``write_timing_model``
gave ``data`` in each variant. The other pins got their arcs in every
variant.

==========================================================  ===============================
Variant                                                     Arcs on ``data``
==========================================================  ===============================
``inout``, pad, input and output delays, edge and load      none
``inout``, pad, clock only                                  none
``inout``, ``sg13g2_ebufn_2`` and ``sg13g2_buf_1``, no pad  none
Same netlist with ``data`` declared ``input``               ``setup_rising``, ``hold_rising``
Same netlist with ``data`` declared ``output``              ``rising_edge``
``inout``, turned to input by ``dbBTerm setIoType``         ``setup_rising``, ``hold_rising``
``inout``, turned to output by ``dbBTerm setIoType``        ``rising_edge``
==========================================================  ===============================

With the port turned by ``setIoType``, the arcs match those of the netlist
with the declared direction to the last digit (setup 0.32789 and 2.51995 ns,
clock to output 4.58251 and 4.81774 ns into 10 pF). SDC port delays, the
case analysis and the pad's enable pin have no part in the missing arcs.
The views' SDC holds no ``set_disable_timing``.

Turning a port after the timing graph exists ends the session with a
segmentation fault (``dbStaCbk::inDbBTermSetIoType`` changes only the
port's direction), so the ports must be turned before the SDC is read.

4. Fix
======

The views script writes each corner's model twice, in sessions of their own,
and merges the two:

* Input side. Every signal port of type ``INOUT`` is set to ``INPUT`` right
  after ``read_db``. The model SDC is read without the ``set_output_delay``
  lines on those ports, which the timer would refuse (STA-0440).
* Output side. The ports are set to ``OUTPUT``. The model SDC is read without
  their ``set_input_delay`` lines and without the two scan-in exceptions
  ``-from bus_ad[7:0]``. With those exceptions kept, ``bus_ad[7:0]`` as
  outputs showed no path at all, not even with ``-unconstrained``, and got
  no clock to output.
* Merge. The input side's model is kept as it is. Each bidirectional pin
  takes the output side's ``timing()`` groups, and the pin and its bus group
  are set back to ``inout``. The merge fails when a pin has no output arc,
  or no input check while its pad input reaches a flop or a port.

``bus_shd_n`` has no input check because the chip never samples it (the
``p2c`` pin of its pad is open). The read-back of the Liberty now fails on
any ``inout`` pin without an output arc.

No combinational arc between two bidirectional pins can come from two
single-sided sessions. In the unchanged session, ``report_checks -from``
the 40 ports ``-to`` the same ports, and to ``all_outputs``, with
``-unconstrained`` found no path, so none is lost.

5. Results on run 31
====================

The views were written from run 31's final database and sign-off
parasitics into a scratch folder. The table below compares the report
before and after.

==========================================  ===============  ===============
Figure, every corner                        Before           After
==========================================  ===============  ===============
Arc sets per model                          30               153
Signal pins without an arc                  42               2
Pins without an arc                         40 bus, both     ``scan_en``,
                                            test pins        ``test_mode``
Views result                                VIEWS PASS       VIEWS PASS
==========================================  ===============  ===============

The arcs of the other pins are unchanged, apart from the order of the two
clocks' setup arcs on ``rst_bus_n`` and ``rst_core_n``. The table below
gives the new arcs against those of the input-only and output-only bus pins
(ns, clock to output into 10 pF, no derate, because the model writer sets
the derates aside).

===================  ================  ================  ===============
Corner               Setup              Hold              Clock to output
===================  ================  ================  ===============
Slow, bidirectional  -1.143 to 1.721   -0.611 to 1.220   6.804 to 8.943
Slow, other pins     -0.850 to 0.906   -0.768 to 0.982   7.918 to 8.542
Typical, bidir.      -0.767 to 1.056   -0.297 to 0.810   4.256 to 5.541
Fast, bidirectional  -0.542 to 0.658   -0.114 to 0.571   2.917 to 3.788
Fast, other pins     -0.424 to 0.204   -0.153 to 0.472   3.253 to 3.776
===================  ================  ================  ===============

"Other pins" are ``bus_ts_n``, ``bus_tt`` and ``bus_gnt_n`` for the checks,
and ``bus_req_n`` for the clock to output. The slow corner's worst clock to
output, 8.94 ns, is inside the 12 ns budget. With the 5% derate it gives
about 1.9 ns of slack against the 13 ns output delay, near sign-off's
1.504 ns, which also carries the pads' 10.39 pF.

The models also hold setup arcs of ``bus_ad[3:0]`` to ``core_clk`` and of
``bus_ad[7]`` to ``spi_sck``. These are the scan-in paths to the chains'
first SCD pins, under the bound of one bus period in the functional
constraints. They are never selected while ``scan_en`` is 0, so the
integrator can treat them as false.

6. Checks
=========

The views run passed, with its read-back of GDS, LEF, Liberty, SPEF, SDC and
both netlists. Each model session took 13 to 18 s, so the run took 2 min
46 s against 1 min 35 s before. The new read-back check was seen to fail on
run 31's own models (``40 bidirectional pins lack an output arc``) and on a
case that removes the clock to output of ``bus_ad[0]`` from the slow model.
With that case added, the bad-view step of the views script caught all six
cases and ended with status 0.

Not checked: the models were not read into a parent design, and no timing
through them was compared with the flat sign-off timing.
