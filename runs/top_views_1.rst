Top Liberty views against flat timing
=====================================

Run handoff_1 found the top's Liberty views earlier than flat timing of
both routed levels at the outputs (clock to ``cancel_i[0]`` 73.0 ps at SS
and 36.2 ps at FF, clock to ``ring_out_data[0]`` 51.6 and 26.8 ps) and apart
by 9 to 32 ps on the reference bus. The views were those of signoff_2's
routed top, written by ``flow/top/views.tcl`` one corner a session, and
were not changed here.

Diagnosis
---------

One arc, clock to ``cancel_i[0]`` at SS, was followed through the
view-writing session, the written model and a plain OpenSTA session that
reads the model as a cell. The session that writes the view times the
path at 687.8 ps late and 599.3 ps early (4 fF load, derated, no driving
cells). It writes two clock-to-output arcs for the pin, the early and the
late one, both without the derates: the tables are unchanged when the
session's derates are removed before writing, while the setup and hold
checks change. Read in OpenSTA with the constraints' derates and the 4 fF
load, the model gives 688.2 ps late and 598.5 ps early, within 1 ps of the
session. The view is right. The comparison read it wrongly in four ways,
and each accounts for a part of the 73.0 ps (figures at the flat session's
clock slew, rise):

===================================== ================= =====================
step of the comparison                ``cancel_i[0]``   ``ring_out_data[0]``
                                      (ps)              (ps)
===================================== ================= =====================
first arc of the pin, the early one   625.9             315.8
later of the two arcs                 650.6             327.6
load plus the pin's own capacitance   660.7 (1.56 fF)   345.0 (4.91 fF)
late derate of 1.05 on the arc        693.7             362.3
flat, with the SDC's driving cells    698.8             367.4
===================================== ================= =====================

The rest, 5.1 ps, is the delay of the BUFx4 that the SDC puts on the clock
port, which the flat session counted and no Liberty arc can hold, because
the views are written without driving cells. The same drivers made the
reference bus differ: ``ref_data`` has 18 fF of wire inside the top, so its
BUFx2 driver adds far more delay than the clk_tx driver does, and the flat
setup grew by that difference while hold fell by it.

The clock tree paths of the model are also without the derates, and they
reach into the lanes through the lane's view. At FF the latest register is
a lane's, so the top's own registers are not their measure.

Fix
---

``flow/handoff/liberty_flat.py`` now reads the view as a timer does: the
earlier and the later of the clock-to-output arcs for early and late
figures, at the load plus the pin's capacitance, and with the constraints'
cell derates on the delay arcs and clock tree paths. ``make
handoff-liberty`` times the flat session from a copy of the functional
constraints without ``set_driving_cell``, compares the clock tree paths
with every register of both levels, and fails above 2 ps. ``make
handoff-liberty-bad`` reads the SS view against the FF flat figures and
passes only if that fails.

Results
-------

``make handoff-liberty`` on the same routed levels, before (run handoff_1)
and after:

========================================== ====================== ======================
figure of ``tusker_pcc``                   SS: before, after (ps) FF: before, after (ps)
========================================== ====================== ======================
setup ``rx_i[0]`` rise                     -1.7, -0.0             -0.4, -0.0
hold ``rx_valid`` fall                     -3.9, +0.0             -1.9, +0.0
setup ``ref_data[0]`` rise                 -32.1, +0.0            -12.5, +0.0
hold ``ref_data[0]`` rise                  +22.5, +0.0            +9.0, +0.0
setup ``ring_in_data[0]`` fall             +1.7, +0.5             +1.0, +0.3
hold ``ring_in_data[0]`` fall              -4.1, +0.0             -2.1, +0.0
clock to ``cancel_i[0]`` rise, late        -73.0, +0.4            -36.2, +0.2
clock to ``cancel_i[0]`` rise, early       not compared, -0.1     not compared, -0.1
clock to ``ring_out_data[0]`` rise, late   -51.6, +0.1            -26.8, +0.2
clock to ``ring_out_data[0]`` rise, early  not compared, -0.2     not compared, -0.2
clk_core earliest register                 +18.0, +0.0            +10.2, +0.0
clk_core latest register                   -30.3, +0.0            +0.9, +0.0
========================================== ====================== ======================

Before, the clock tree paths were set against the top's own registers.
Against every register of both levels, the old reading put the latest at
FF 17.7 ps early.

::

    liberty-flat SS: PASS 26 figures, worst +0.5 ps at setup ring_in_data[0] rise, limit 2.0 ps
    liberty-flat FF: PASS 26 figures, worst +0.3 ps at setup ring_in_data[0] rise, limit 2.0 ps
    liberty-flat bad: FAIL 26 figures, worst +316.3 ps at clock to cancel_i[0] rise, late, limit 2.0 ps

The lane's views were checked the same way against a session on the routed
lane alone (its netlist, SPEF and functional constraints without driving
cells) at four inputs and four outputs. They agree within 0.4 ps at SS and
0.3 ps at FF. Read as before, the same clock-to-output arcs would have been
29 to 41 ps early at SS and 14 to 21 ps at FF, so ``flow/lane/views.tcl``
was left unchanged too.

Not checked
-----------

* Only the listed ports were compared, in the functional mode. The TT views
  and the shift mode were not.
* The lane check ran in a session of its own outside the Makefile, and
  the lane was not timed inside the flat top against its views.
* The comparison runs without driving cells, so the arcs were looked up at
  zero input slew only. Their slew axes were not held against the flat
  session at other slews.
* The views were not rewritten, since neither script changed. Fresh SS
  and FF views, written in the same way one corner a session, equalled
  the committed ones byte for byte.
