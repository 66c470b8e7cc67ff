Run 15: release 1.0 rebuilt by one clean make signoff
=====================================================

Release 1.0 needed a commit whose ``make signoff`` from a clean checkout passes both
revisions in one run: run 14's ECO part had run in a checkout brought forward from
38d3f36 to 4875ab5. Two clean runs were made on this machine (15 cores, 48 GB), each
with ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone with an empty ``build/``,
beside other work (the clock-tree trials of run 17, 4 to 6 threads).

First run: commit db5a98e
-------------------------

Started 14:49 UTC. The flow reached the closed base's GDS at 16:36 (1 h 47 min, slower
than run 14's 1 h 33 min because of the jobs beside it).

* The base's whole sign-off: **SIGNOFF PASS foyle_det, 29 passed** (setup +0.3255 ns at
  slow, hold +0.0154 ns, 80.077 mW). ``runs/signoff.csv`` as written by the run is byte
  for byte the committed file.
* The project's own checks passed: feed points (385 of each net, as committed), the
  floorplan check on the routed database, scan shift through all nine chains, the clock
  tree at both corners (mean 2.865 ns and skew 0.827 ns at slow, 1.317 ns and 0.511 ns
  at fast), utilization 53.1% and the four-state run. The clock-tree check at the typical
  corner, run afterwards, gave a mean of 1.872 ns.
* The ECO step stopped at once::

      rm: cannot remove 'build/foyle_det/base/stamps/synth.hash.new': No such file or directory
      make[1]: *** [Makefile:45: build/foyle_det/base/stamps/synth.hash] Error 1
      signoff: failed: eco

  ``make signoff`` runs ``make eco-signoff`` in the background beside the own checks,
  and both makes rewrote the same stage stamps through one temporary file name: one
  removed the file that the other was about to remove. Run 14's second run had passed
  the same point by chance.

Fix: commit 2cf3358 writes each stamp through a temporary file of its own (the shell's
process number in its name), and replaces the stamp only when the hash changed. Twelve
makes run side by side on the same stamps then all passed and left the stamps untouched.
The commit changes nothing else, so it is release 1.0's commit.

Second run: commit 2cf3358
--------------------------

Started 17:01 UTC on a fresh clone. The flow reached the closed base's GDS at 18:45
(1 h 44 min).

* The base's whole sign-off: **SIGNOFF PASS foyle_det, 29 passed**, with the figures of
  the first run.
* The project's own checks passed, as in the first run.
* The ECO rounds 1 to 5 ran at their pinned thread counts (round 4 kept its 80 markers,
  round 5 none); the rounds' GDS files were written at 19:05, 19:24, 19:43, about 20:15
  and 20:43.
* ``make eco-signoff``: **SIGNOFF PASS foyle_det_eco, 30 passed** (setup +0.0542 ns at
  8.695 ns, hold +0.0154 ns, 83.697 mW, IR 0.12% on VDD and 0.15% on VSS,
  ``eco_cells_changed`` 44); the ECO's own count 46 of 2,295; scan shift through all nine
  chains passed. The clock-tree check on its database, run beside it, gave a mean of
  2.864, 1.872 and 1.317 ns at slow, typical and fast, and no clock net without parasitics.
* ``make signoff`` ended at 21:14 UTC with ``signoff: every step passed``, 147 minutes
  after the GDS and 4 h 13 min after the checkout (run 14 took 3 h 28 min alone, in two
  parts). ``runs/signoff.csv`` as written is byte for byte the committed file, for both
  revisions.

This is the one clean run that passes both revisions, and 2cf3358 is release 1.0's commit.
On a machine of this kind with nothing beside it the run takes about 3.5 hours; the ECO
rounds and their sign-off runs, one after another, are two thirds of the time after the
GDS.

The 44 and the 46
-----------------

Sign-off's ``eco_cells_changed`` is 44 (4 added, 24 resized, 16 moved), and the own count
is 46. Counted between the start and the final database alone, the own count still gives
6 added, 24 resized and 16 moved, so the difference is not in how rounds are summed. The 6
added cells are 4 buffers (``eco3_aoi_drive28164``, ``eco3_read_wire28163``,
``rebuffer28161``, ``rebuffer28162``) and 2 antenna diodes (``ANTENNA_161``,
``ANTENNA_162``) from the rounds' antenna repair. Sign-off leaves the diodes out of its
added cells, and the own count keeps them, as ``signoff/foyle_det_eco.toml`` states.
