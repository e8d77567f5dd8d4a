..
   ==========================================================================
   README.rst : clock and exit-criteria reports of the release layouts
   ==========================================================================

======================================================
Clock and exit-criteria reports of the release layouts
======================================================

The reports in these folders are generated, not written. They were made by
``make clock-report`` and ``make exit-report`` (``scripts/clock_report.tcl``
and ``scripts/exit_timing.tcl``) under the 108 MHz functional constraints,
and by ``make clock-report-120`` and ``make exit-report-120`` under the
120 MHz ones, which ``make signoff`` runs after the sign-off command. They
come from the release runs of run record signoff_07: release 3.1's layout
(run gate_02), built from a clean clone, with the 108 MHz release run's
parasitics, which equal the 120 MHz run's. Release 3.0's reports of int_05
(run record signoff_06) were in these folders until then. Each file holds
one mode at one corner, named MODE.CORNER.rpt.

The power folders hold the workload power breakdown of the same release
runs (``make power-breakdown`` and ``power-breakdown-120``,
``scripts/power_breakdown.tcl`` and ``.py``), at tt on each grade's own
release run's parasitics and activity, and the load and clock shares of
the RTL's workload run that it reads (``shares.tsv``, ``make
power-shares``, ``scripts/power_shares.py``).

.. table:: Folders

   ============= ===================================================
   Folder        Reports
   ============= ===================================================
   ``clock``     clock report, 108 MHz grade (``constraints/func.sdc``)
   ``exit``      exit-criteria report, 108 MHz grade
   ``clock_120`` clock report, 120 MHz grade (``constraints/func_120.sdc``)
   ``exit_120``  exit-criteria report, 120 MHz grade
   ``power``     power breakdown, 108 MHz grade, and the load shares
   ``power_120`` power breakdown, 120 MHz grade
   ============= ===================================================

The folders below hold the same reports of the ECO layout of release 2.1,
made by ``make eco-clock-report``, ``eco-exit-report``,
``eco-clock-report-120`` and ``eco-exit-report-120`` after the release runs
of run record signoff_04, each with the parasitics of its own grade's
release run, from the clean clone's build.

.. table:: Folders of the ECO layout

   ================= ===================================================
   Folder            Reports
   ================= ===================================================
   ``eco_clock``     clock report, 108 MHz grade
   ``eco_exit``      exit-criteria report, 108 MHz grade
   ``eco_clock_120`` clock report, 120 MHz grade
   ``eco_exit_120``  exit-criteria report, 120 MHz grade
   ================= ===================================================

The folders below hold the same reports of the metal layout of release
2.2, made by ``make metal-clock-report``, ``metal-exit-report``,
``metal-clock-report-120`` and ``metal-exit-report-120`` after the release
runs of run record signoff_05, each with the parasitics of its own grade's
release run, from the clean clone's build.

.. table:: Folders of the metal layout

   =================== ===================================================
   Folder              Reports
   =================== ===================================================
   ``metal_clock``     clock report, 108 MHz grade
   ``metal_exit``      exit-criteria report, 108 MHz grade
   ``metal_clock_120`` clock report, 120 MHz grade
   ``metal_exit_120``  exit-criteria report, 120 MHz grade
   =================== ===================================================

``metal_masks.rpt`` is the report of ``make mask-list`` (``scripts/mask_list.py``)
from the same clean clone: every layer and datatype of the flattened GDS
of release 2.1 against that of release 2.2.

The exit-criteria reports give setup and hold slack for each ordered pair
of clocks and the skew on crossing flop pairs for each clock pair. The
clock reports give insertion, the forwarded clock pins with their high
time, skew within each domain, crossing skew and clock slew. Shift mode
reads the same constraints in both grades. Every report ends in PASS.

The folder ``compact`` holds the same reports of the compact derivative
C1.0 (run compact_02), in subfolders of the same names, made by ``make
signoff-compact`` in the clean clone of run record signoff_08, with the
parasitics of its second 108 MHz release run and each grade's own run's
activity for the power breakdowns. Its load shares equal those in
``power``, since the RTL's workload run is the same.
