..
   ==========================================================================
   README.rst : clock and exit-criteria reports of the release layout
   ==========================================================================

=========================================
Clock and exit-criteria reports, route_09
=========================================

The reports in ``clock/`` and ``exit/`` are generated, not written. They
were made by ``make clock-report`` (``scripts/clock_report.tcl``) and
``make exit-report`` (``scripts/exit_timing.tcl``), which ``make signoff``
runs after the sign-off command, in release run 2 of run record
signoff_02: the layout route_09 of commit 73a05f2, built from a clean
clone, with the sign-off run's parasitics. Each file holds one mode at one
corner, named MODE.CORNER.rpt.

The exit-criteria reports give setup and hold slack for each ordered pair
of clocks and the skew on crossing flop pairs for each clock pair. The
clock reports give insertion, the forwarded clock pins, skew within each
domain, crossing skew and clock slew. Every report ends in PASS.
