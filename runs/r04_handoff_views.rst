=====================================
R04 Hand-off views read back
=====================================

1 Purpose
=========

The hand-off views of the R04 layout are read back as the integrating level
reads them, and the hand-off is gathered in one folder. The read-back
compares the LEF abstract with the routed DEF and times the final netlist
with each corner's SPEF and each mode's constraints against the worst
slack of the R04 sign-off.

2 Run
=====

``make views``, ``make check-lef`` and ``make check-views-timing`` were run
on the R04 layout in place, with ``SIGNOFF_RUN`` naming a copy of the
report and path reports of the R04 sign-off. No layout stage was redone.
The LEF check passed at once. The timing check missed the sign-off's setup
slack in func and bist:

.. code-block:: text

   check-views-timing: FAIL func     setup slow: 0.4066 ns, sign-off 0.5097 ns, off by -0.1031 ns (limit 0.0714 ns)
   check-views-timing: PASS func     hold  fast: 0.0874 ns, sign-off 0.0844 ns, off by +0.0030 ns (limit 0.0714 ns)
   check-views-timing: PASS shift    setup slow: 3.0927 ns, sign-off 3.0397 ns, off by +0.0530 ns (limit 0.0714 ns)
   check-views-timing: FAIL, 2 of 8 comparisons failed

3 Cause and fix
===============

The hand-off SPEF was the layout tool's own extraction from the final
report, scaled for each corner. With the same netlist, constraints and
session, the sign-off's SPEF gave exactly the sign-off's figures, so the
gap lay in the parasitics alone. The layout tool's extraction holds 2.3%
more wire capacitance (569.2 pF against 556.6 pF nominal) and a quarter of
the via resistance. OpenROAD's extraction of the final DEF with the same
rules gave the sign-off's total capacitance exactly.

``make views`` now extracts the SPEF with OpenROAD from the final DEF
(``flow/extract.tcl``), scales it for each corner as before and builds the
Liberty views from it. The comparison before and after the fix is given in
the following table.

.. list-table:: Worst slack of the hand-off against the R04 sign-off (ns)
   :header-rows: 1

   * - Mode and check
     - Sign-off
     - Layout tool's SPEF
     - OpenROAD's SPEF
   * - func and bist, setup, slow
     - 0.5097
     - 0.4066
     - 0.5097
   * - func and bist, hold, fast
     - 0.0844
     - 0.0874
     - 0.0844
   * - shift and capture, setup, slow
     - 3.0397
     - 3.0927
     - 3.0418
   * - shift and capture, hold, fast
     - 0.0444
     - 0.0668
     - 0.0444

The remaining 0.002 ns in shift and capture lies on the reset input
``rst_core_n``, whose antenna diode is missing from the hand-off netlist,
which leaves out every physical cell.

4 Checks and what is unchecked
==============================

Every read-back target was seen to fail on its bad case. The LEF check
failed on a copy with ``hit_valid`` moved 10 um and the Metal3 obstruction
left out, and the timing check on a slow SPEF without the net into the
worst setup endpoint. With OpenROAD's SPEF that case moved the worst setup
slack by only +0.017 ns, inside the limit, and the check failed on its
one unannotated driver. The Liberty views are not
read back here. The mode constraints source the sign-off installation's
``sdc.tcl`` for their port budgets, so the integrating level needs that
file or the budgets written as numbers. The LEF's obstructions also lie
over its pins, which the LEF check accepts.
