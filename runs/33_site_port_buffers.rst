.. ----------------------------------------------------------------------------
.. 33_site_port_buffers.rst: the site's port buffers at its pins
.. ----------------------------------------------------------------------------

=====================================================================
Run 33: the site's port buffers at its pins
=====================================================================

OpenROAD's antenna check, and sign-off's with it, sees a macro only through its LEF: the gate
and diffusion areas that the abstract gives each pin. Measured on the GDS of commit 75307c1's top
with the metal and gates inside the macros, outside this project's runs, 22 nets broke the
technology LEF's ratio that check_antennas passes. Among them were the site's read-back outputs (``cfg_rdata``, up to 7,950
against 2,778 on met4, with the driver's diffusion counted), whose metal lies inside the site,
and top registers fed by site outputs (``fail_mask``, 1,617 against 400 on met3), whose drivers
join the pin only above met3. Both come from port buffers that global placement had put by their
logic: the long wire ran inside the site between the pin and its buffer, where neither level's
check saw it. This run puts the site's port buffers at their pins, adds a GDS antenna check to
the project, and rebuilds the site on a new machine from committed files (8 threads).

33.1 Checks on the layout that sign-off cannot make
===================================================

A two-pin test case read by check_antennas (OpenROAD 26Q2) showed what the abstract can say:

- ``ANTENNAPARTIALMETALSIDEAREA 300 LAYER met2`` on a macro's output pin left the ratio of the
  macro's own input, on 140 um of met2, at 1,716.63, as with 0.1;
- ``ANTENNADIFFAREA 0.5 LAYER met4`` on that pin cleared the met2 violation, as the same area
  without a layer did.

So no LEF can carry the site's inner wires or the layer on which a driver joins its pin, and the
project judges them on the GDS. ``tests/antenna_gds.drc`` (KLayout, deep mode) forms the nets
layer by layer, from the gates up to the layer under check, and applies the technology LEF's PWL
to the side area (perimeter times thickness) of each metal and the area of each cut over the
gate area, with the diffusion joined at or below that layer. ``make antenna-gds-bad`` (in CI)
requires it to fail its drawn cases and stop on inputs that it cannot judge:

============================================  ===================  ==========
Case                                          Ratio, limit (met3)  Verdict
============================================  ===================  ==========
inverter on 150 um of met3, no diode          969.70, 400          FAIL
the same, a diode joined only on met4         969.70, 400          FAIL
the same, a diode joined on met1              969.70, 2,773.88     PASS
diode on met1, 351 um of met3                 2,844.44, 2,773.88   FAIL
diffusion of 0.0175 um2 (on the PWL's ramp)   2,004.04, 1,504.50   FAIL
============================================  ===================  ==========

On the first routed site of this run it found the nets and ratios that check_antennas reports
(5 nets after the first route, 4 after the first ECO round), and the gate and diffusion areas of
all 1,760 signal pins of the kit's cells equal their LEF values.

33.2 Changes
============

- ``flow/mstg_site.tcl``: ``port_buffer_reach`` of 20 um (commit 3cd4b47). At placement and in
  each ECO round a port buffer farther from its pin is moved to the point of the core nearest it
  before repair: 181 of them at placement, setup at placement +1.190 ns at ss.
- ``flow/input_diodes.tcl`` (commits 8a6bbb3 and 692f1af): before the diodes, slew and
  capacitance repaired on the third round's extraction, and after the diodes' route a diode at
  each gate pin left over the antenna ratio (``finish_routed`` of ``flow/finish.tcl``), on nets
  of any width.
- ``flow/abstract.tcl`` and ``scripts/pin_joins.py`` (commit 2a36841): no diffusion area on a pin
  whose diode or driver joins it only above the pin's layer (section 33.5).

33.3 Results
============

The site's first layout (commit 3cd4b47) met setup (+0.314 ns at ss) and hold (+0.058 ns at ff)
in the flow's own timing, and failed two sign-off checks, which no earlier site had:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 128 s
         fail nets: 1 nets break an antenna rule: scan_in_3_buffered on met3 at
         u_match.line_fixed[0][18]_reg/SCD (ratio 3867.47, at most 2778.20)
   FAIL  electrical   9 of 13 items passed, 219 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst _15135_/Y 1.706 ns (at most 1.488)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst _15135_/Y 89.97 fF (at most 77.83)

The antenna net is the one that the scan_in[3] buffer, now at its pin on the north edge, drives
380 um to the chain's first flop; the diodes' route had rerouted it. The a21oi_2 ``_15135_``
drives a nand4_4 183 um away over a wire that the third round's route had made, which no later
repair saw. With the last stage's repair (1 cell resized and 1 buffer, of 20 slew and 8
capacitance pins within the margins) and its diodes (on the 2-pin net and then on the 19-pin
net730, 800 against 400 on met3), that stage ended at 0 router markers and 0 nets over the
ratio, and the GDS check on the final passed (156 s, 877 MB):

.. code-block:: text

   met2: 0 nets over the limit (27.5 s)
   met3: 0 nets over the limit (29.1 s)
   met4: 0 nets over the limit (31.2 s)
   ANTENNA_GDS PASS

``signoff run signoff/mstg_site.toml -j 6 --record`` on it (runs/signoff.csv):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 79 s
   PASS  electrical   13 of 13 items passed, 330 s
   figures: ... power_mw=25.489 period_ns=12 setup_slack_ns=0.31375 hold_slack_ns=0.056739
   SIGNOFF PASS mstg_site: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

======================  =====================  =====================
Figure                  Run 31 (sign-off)      Run 33 (sign-off)
======================  =====================  =====================
setup at ss             +0.159 ns              +0.314 ns
hold at ff              +0.051 ns              +0.057 ns
cell area               275,442 um2            275,323 um2
utilization             52.8%                  52.8%
power                   25.415 mW              25.489 mW
======================  =====================  =====================

The site's clock slew read 149.37 ps at tt (limit 150 ps) and its port skew 0.126 ns at ss
(limit 0.3 ns), IR drop 0.012% on VSS.

33.4 The GDS check on the top's first route
===========================================

The top was started on this site (``make THREADS=8 top``, 8 threads). Its first route ended at
15 router markers and 791 nets over the ratio by check_antennas (run 31: 7 and 784). Its
database was streamed to a GDS with the site's final and the SRAMs (120 MB) and judged by
``tests/antenna_gds.drc``: 778 nets over the ratio, in 1,119 s at 2.1 GB.

.. code-block:: text

   met1: 19 nets over the limit (112.7 s)
   met2: 16 nets over the limit (149.2 s)
   met3: 586 nets over the limit (154.5 s)
   met4: 147 nets over the limit (170.2 s)
   via4: 14 nets over the limit (30.8 s)
   met5: 58 nets over the limit (176.8 s)
   ANTENNA_GDS FAIL 778 nets

Every one of them with its gates in top cells lies on an instance that check_antennas reports.
24 have their gates inside a macro: 5 at SRAM inputs and 19 at site inputs, each found through
the site instance that holds the gate (a hold delay cell or port buffer at the pin) and the top
net on that pin. All but one are on nets that check_antennas reports:

=====================  =========  =====  ===================
Site pin               Top net    Layer  GDS ratio, limit
=====================  =========  =====  ===================
u_site3 ``bcast[97]``  net3014    met2   530.86, 400
=====================  =========  =====  ===================

Inside the site, ``bcast[97]``'s route runs from its pin on met2 to its buffer's input on met1
and met2, and joins the input diode only through met3:

.. code-block:: text

   - bcast[97] ( PIN bcast[97] ) ( input133 A ) ( input_diode_133 DIODE ) + USE SIGNAL
     + ROUTED met2 ( 413310 732870 ) ( * 733890 )
     ...
     NEW met2 ( 411010 730830 ) ( * 732700 )
     NEW met3 ( 411010 732700 ) ( 413310 * )

The abstract gave the pin the diode's area, which check_antennas counts on every layer, so the
met2 wire of the top and the site that the gate saw alone passed there.

33.5 The abstract's diffusion by join layer
===========================================

``scripts/pin_joins.py`` reads the site's final DEF and, for each pin with a diode or driver on
its net, whether the route joins that diode or driver to the pin through the pin's layer and
those below; ``flow/abstract.tcl`` gives a pin whose join lies above no diffusion area (commit
2a36841). On this site 612 pins have a diode or driver, and 2 join only above met2:
``bcast[57]`` and ``bcast[97]``, which lose their 0.4347 um2. ``make pin-joins-bad`` moves one
joined input's met1 wires to met3 in a copy of the DEF and requires the join to read as above
(``bcast[0]``). The top was started again on that abstract.

33.6 Left open
==============

- No top has been finished on this site. The GDS check has run on the first route of the top
  begun before section 33.5 only, so the 22 nets named above are not measured again on a final.
- The wire between a pin and its first gate inside the site (up to about 8 um) is in no LEF
  value, so a top net just under the ratio in check_antennas can be over it on the GDS.
- ``scripts/pin_joins.py`` judges a join by the route's centre lines and vias, and a cell's pin
  by its li1 shapes; it was checked against the GDS check on ``bcast[97]`` and on one moved
  route only.
- The top's own nets into the SRAMs are judged by check_antennas on the SRAM LEF copies' gate
  area of 0.06 um2 alone. On the GDS the SRAMs' inputs hold 0.6 um2 of gate, and the 5 SRAM nets
  over the ratio there were all reported by check_antennas too.
