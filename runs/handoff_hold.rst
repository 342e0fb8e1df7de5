Hand-off check: input hold of the link inputs
==============================================

The one own check that failed in release 1.0 was the hand-off check's
boundary comparison at SS. This record gives the check's lines, the cause as
it was traced in OpenSTA on the release 1.0 views, the fix (commit 6eb8ebd)
and the figures before and after.

The check's lines
-----------------

Release 1.0 (``build/handoff_check/boundary_SS.txt``)::

    input to register, hold             1105               4                     -5.8  link_qdepth[329] (clk)
    FAIL: hold link_dest[141] (clk): model 173.7 ps, flat 179.3 ps (u_partition_5/u_slice_0.u_link_input.dest[1]$_DFF_P_/D), -5.6 ps against 4 ps
    boundary corner=SS result=FAIL failures=10

All ten failing arcs are link inputs of partitions 4 and 5. Over the 136
input hold arcs of each partition, model minus flat read -1.5 to +1.2 ps in
the other six partitions, and -5.8 to +0.3 ps in partitions 4 and 5.

Cause
-----

The path of ``link_dest[141]`` was timed at SS in two ``sta`` sessions
under the check's conditions: the unit's netlist with the partitions as
their SS model (as the unit's model sees them), and the flat netlists with
both SPEF files. The last unit cell before the partition pin is a hold
buffer, ``hold15178`` (HB4xp67), and it drives the pin and the partition's
own wire into a second hold buffer. The partition model's side::

         1    1.5   50.4   84.6   99.6 ^ hold15178/Y (HB4xp67_ASAP7_75t_R)
                    50.4    0.2   99.8 ^ u_partition_5/link_dest[1] (rate_partition)

and the flat side::

         1    1.2   44.4   80.9   95.9 ^ hold15178/Y (HB4xp67_ASAP7_75t_R)
                    44.4    0.2   96.1 ^ u_partition_5/hold6040/A (HB4xp67_ASAP7_75t_R)

``report_dcalc -min`` and ``-max`` in the flat session show why the load
differs on the hold path only::

    -min:  Pi model C2=0.0855 Rpi=0.1635 C1=1.1208, Ceff=1.2008
    -max:  Pi model C2=0.1005 Rpi=0.1781 C1=1.3851, Ceff=1.4773

The cell library gives the HB4xp67 input ``rise_capacitance_range (0.397568,
0.676896)``, and an early path is timed with the low end. The partition's
model, written by ``write_timing_model``, gives the pin one capacitance,
1.3006 fF, which is the net's late total (0.6237 fF of wire and 0.6769 fF of
pin; ``report_net`` reads 1.0151 to 1.3006 fF). So the unit timed its hold
paths into the partitions with the late load: the data reached the pin 3.7
ps later than in flat timing, and with a 50.4 ps edge for 44.4 ps, at which
the partition's hold table reads 2.3 ps lower. Together these make the
model's hold kinder by about 6 ps, against the 5.6 ps that the check found.

Fix
---

``flow/common/capacitance_ranges.tcl`` takes each input's net in the session
that wrote the model and reads its early and late total capacitance from the
timer. Each input pin of the partition's model and of the unit's model then
carries ``rise_capacitance_range`` and ``fall_capacitance_range`` from the
early to the late total, next to the late value that
``write_timing_model`` wrote. The script fails when a pin's written value is
not the late total, when a pin appears twice, or when an input of the dict
has no capacitance in the model.

With the release 1.0 SS model of the partition patched in this way, the
same ``sta`` session of the unit reads::

         1    1.2   44.2   80.8   95.8 ^ hold15178/Y (HB4xp67_ASAP7_75t_R)
                    44.2    0.1   96.0 ^ u_partition_5/link_dest[1] (rate_partition)
                          -23.4  275.7   library hold time
                                -179.8   slack (VIOLATED)

that is, a hold figure of 179.8 ps against 179.3 ps flat (0.5 ps harsher
than flat, where release 1.0 read 5.6 ps kinder).

Figures after the fix
---------------------

The hand-off check ran on two builds with the fix (`fifth pass
<fifth_pass.rst>`_): run A (commit 6eb8ebd, the unit without ECO repair)
and run B (commit 15dd17e, with the ECO's 612 hold buffers). Both pass.

.. list-table:: Unit model less flat timing, input to register hold, in ps (negative: the model is kinder)
   :header-rows: 1

   * - run
     - SS, kindest to harshest
     - FF, kindest to harshest
     - ``link_dest[141]`` at SS, model and flat
     - ``boundary-SS``
   * - release 1.0
     - -5.8 (``link_qdepth[329]``) to +1.3
     - -2.3 to +1.2
     - 173.7 and 179.3
     - FAIL, 10 arcs over 4 ps
   * - run A
     - -0.3 (``link_valid[20]``) to +1.8 (``scan_in[12]``)
     - -0.4 (``link_valid[20]``) to +1.5 (``scan_in[28]``)
     - not read
     - PASS
   * - run B
     - -0.3 (``link_valid[20]``) to +1.7 (``scan_in[30]``)
     - -0.4 (``link_valid[20]``) to +1.5 (``scan_in[28]``)
     - 183.8 and 183.4
     - PASS

Run B's table (``build/handoff_check/boundary_SS.txt``)::

    arc class                           arcs  tolerance (ps)  worst model - flat (ps)  port
    input to register, setup            1109              18                     -1.9  scan_in[30] (clk)
    input to register, hold             1105               4                     +1.7  scan_in[12] (clk)
    register to output                   178              18                     -8.8  scan_out[12] (clk)
    clock insertion, earliest sink         2              15                     +2.2  clk (clk)
    clock insertion, latest sink           2              15                     +0.4  clk (clk)

The table's worst column gives the arc of the largest difference, whichever
its sign. ``scan_in[12]`` and ``scan_in[30]`` both differ by +1.74 ps, and
the table names the first.
