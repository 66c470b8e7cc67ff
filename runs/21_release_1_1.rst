Run 21: release 1.1, one clean make signoff, the release runs and the kit's extra DRC rules
=============================================================================================

Release 1.1 needed what run 20 left out: a ``make signoff`` from an empty checkout of one
commit, ``signoff run --release`` on each revision, and the kit's extra DRC rules on both GDS.
All of it ran on this machine (15 cores, 48 GB) side by side: the clean build at its pinned 8
threads (7 for global routing), each extra-rule run at ``-j 3`` and each release run at
``-j 4``.

Clean make signoff: commit 87235f8
----------------------------------

``make signoff`` (no flags) on a fresh clone of 87235f8 with an empty ``build/``, started
15:07 UTC. Commit 87235f8 differs from run 20's 2753459 in the documents, the run records and
``signoff/pending`` only; none of them is an input of a stage.

* The closed base's GDS was written at 16:27 (1 h 20 min after the checkout). Its DEF equals
  run 20's apart from the header's date, and ``scripts/gds_compare.py`` finds its GDS equal to
  run 20's record by record apart from 207 date stamps (11,327,872 records); the same holds for
  the 115 MHz revision's GDS against run 20's round 1 and against the base's.
* The base's whole sign-off: **SIGNOFF PASS foyle_det, 30 passed** (setup +0.717 ns at slow,
  hold +0.030 ns, 63.741 mW, the record check included, against ``runs/signoff.csv``).
* The project's own checks passed: feed points, the floorplan and scan check on the routed
  database (utilization 50.4%, 9 chains of 849 x 7, 850 and 50 flops), scan shift through all
  nine chains, the clock tree at slow and fast, utilization, the four-state run, and the power
  targets (clock network 8.246 mW, total 63.741 mW, mean insertion 1.544 ns, skew 0.369 ns).
* ECO round 1 changed no cell; ``make eco-signoff``: **SIGNOFF PASS foyle_det_eco, 31
  passed** (setup +0.322 ns at 8.695 ns, 66.625 mW, ``eco_cells_changed`` 0), the ECO's own
  count 0 of 2,168, scan shift through all nine chains, power targets met.
* ``make signoff`` ended at 17:11 UTC with ``signoff: every step passed``, 42 minutes after
  the GDS and 2 h 05 min (7,476 s) after the checkout.

Excerpt: ``runs/21_clean_signoff.txt``.

Release runs
------------

On that build, from 17:14 UTC:

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Verdict
   * - base
     - ``signoff run signoff/foyle_det.toml -D variant=base_closed --release -j 4``
     - SIGNOFF PASS foyle_det, 30 passed, 1,409 s (``runs/21_release_base.txt``)
   * - 115 MHz
     - ``signoff run signoff/foyle_det_eco.toml -D variant=eco -D start=base_closed --release -j 4``
     - SIGNOFF PASS foyle_det_eco, 31 passed, 1,478 s (``runs/21_release_eco.txt``)

The figures of both equal the clean build's sign-off runs and those of run 20.

The kit's extra DRC rules
-------------------------

``make drc-extra`` and ``make drc-extra-eco`` run ``signoff ... --only drc`` with
``[decks] extra_rules = true``. Both were started at 15:06 UTC, by the commands that the two
targets run (``-j 3``), on run 20's databases in run 20's checkout (c652a68, whose
configurations equal 87235f8's): the closed base and ECO round 1. Those GDS equal run 21's
apart from date stamps (above).

.. list-table::
   :header-rows: 1

   * - GDS
     - Verdict
     - Time
   * - base (``make drc-extra``)
     - PASS drc, 3 of 3 items; 862 rule categories, no marker (``runs/21_drc_extra.txt``)
     - 15:06 to 19:02 UTC, 3 h 56 min
   * - 115 MHz, round 1 (``make drc-extra-eco``)
     - PASS drc, 3 of 3 items; 862 rule categories, no marker (``runs/21_drc_extra_eco.txt``)
     - 15:06 to 19:14 UTC, 4 h 08 min

The main deck's groups ended by 16:25 on both; one extra-rule group (extra4) ran alone on one
core for about three hours. The rules ran on run 20's files and not on run 21's, whose GDS
equal them apart from date stamps.

Release
-------

Commit 87235f8 is release 1.1: its clean ``make signoff`` passed every step, both release
runs passed on that build, and the kit's extra rules passed on the same layout of both
revisions. Release 1.0 (2cf3358) remains buildable from its own commit.

A stricter antenna probe
------------------------

The kit's ``antenna.drc`` counts a diffusion that joins a net anywhere as its protection, also
one that only a higher metal joins. A copy of the deck that counts a diffusion only where the
layers up to the one under test join it, and never takes the diode allowance (the sed script
of sign-off's closing notes for this kit, ``signoff help closing``, section ihp-sg13g2), was
run once on each of run 20's GDS (``klayout -b``, 2 threads, 19 minutes each). On both it
marks one net: the gates of input A or B of ``_132943_`` (sg13g2_nor2_1 at x = 1,934.9 um,
y = 1,190.7 um, inputs ``u_cancel.g_row[2].g_word[1].word[39]`` and ``net21385``), with a
cumulative ratio of 200.13 at Metal3 against the deck's 200 (Metal3 alone 197.3); the diffusion
that protects it in the kit's deck joins it only above Metal3.
The same notes allow a ratio up to 220 from this copy to stand. Sign-off's antenna check and
the flow's ``check_antennas`` pass the net. The probe is not part of the build.
