.. ----------------------------------------------------------------------------
.. 29_site_input_diodes.rst: a diode at each north input of the site, and the top started again on it
.. ----------------------------------------------------------------------------

====================================================================
Run 29: a diode at each north input of the site, the top started on it
====================================================================

Run 28 left 10 nets of the top over the antenna ratio, five of them at pins of ``u_site1``, and
its trials showed that diodes beside the pins at the top make things worse, while diodes inside
the site route clean and, declared in the site's abstract, would clear four of the five on run
28's final (record 'Run 28: the clock set once more on the tenth round, one more round', section
28.3). Run 29 puts them into the site's flow and builds the site again from its third ECO round;
the top is started again on the new site from its floorplan, since its database holds the site
master as the floorplan read it.

29.1 Changes
============

- **Site stage** ``8_diodes`` (``flow/input_diodes.tcl``): on the site's third round, a diode
  (``sky130_fd_sc_hd__diode_2``) at the first gate of each of the 169 north inputs, legalized with
  every other cell locked, an incremental global route that gives their nets new guides, and the
  router on those nets alone among the other wires. The site's final database is written from
  it.
- **Abstract** (``flow/abstract.tcl``): an input pin now carries, beside the gate area that it
  reaches, the diffusion area of the diodes on its net (0.4347 um2 for one ``diode_2``). Outputs
  are as before.

29.2 The site
=============

``make site THREADS=8`` (8 threads, as the site's rounds ran) redid the site from ``8_diodes`` on,
every earlier stage found up to date::

    [INFO FLW-0205] 169 diodes at the north inputs' gates; 0 nets over the antenna ratio
    [INFO FLW-0033] antenna areas on 644 signal pins, 0 of them the flow's gate area, 169 with a diode's diffusion area

The router went from 176 markers to 25, 22 and 0 in four passes. The flow's final timing read
setup +0.159 ns at ss and hold +0.050 ns at ff (run 19: +0.159 ns and +0.051 ns).

``signoff run signoff/mstg_site.toml -j 4 --record`` on the new site ended::

    SIGNOFF PASS mstg_site: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

=================================  ==========================  ==========================
Figure (sign-off)                  Run 29                      Run 19
=================================  ==========================  ==========================
setup at ss, hold at ff            +0.159 ns, +0.051 ns        +0.159 ns, +0.051 ns
antenna, router, DRC, LVS          clean                       clean
clock slew at tt, port skew        146.9 ps, 119 ps            146.9 ps, 119 ps
cell area, utilization             275,442 um2, 52.8%          275,019 um2
wire                               1.227 m                     1.227 m
ir drop                            0.012%                      0.012%
=================================  ==========================  ==========================

doc/images/mstg_site_final.png was drawn again from the new site's final database, with the two
commands of ``make pictures`` for the site (the top's final was being built again). The
utilization is the sign-off command's figure; the project's own utilization script (52.7%
on run 19's site) was not run on the new site, since it runs with the top's checks (``make
targets``).

29.3 The top
============

With the site's abstract changed, ``make`` builds the top again from its floorplan: its stages to
placement at 8 threads and the rest at 12, as in run 26. The placement read setup +0.909 ns at
ss, as run 24's did. The global-route stage then stopped: after the repair on the guides (444
cells resized, 825 buffers on 459 nets), the legalizer found no place for one wire buffer
(``wire8421``) within its reach of 500 sites and 100 rows (DPL-0036). ``flow/groute.tcl`` now
legalizes a repair again with a reach of 2,000 sites and 400 rows where the first attempt fails
(FLW-0206), and the stage passed with it. A level whose legalization passes runs as before: the
site's global-route stage, which passed, kept its outputs, with its key written again and its
database touched, so that ``make`` finds the site up to date.

The top's build went on from there. It had not ended when the session's work was committed; its
figures belong to the next record. The top of run 28, built on run 19's site, is kept outside the
project's build folder for comparison. Until the top is built again, the top's last sign-off is
run 28's.
