Run 35: the marker rounds, stopped in placement
===============================================

Run 35 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 99badd0, with an empty build folder, started at 04:04:02 UTC on 2026-12-25.
Commit 99badd0 is commit 8f553ef (run 33) with the rounds that route the signal nets of the detailed router's markers again.
It was stopped at 04:26 UTC, during placement, once run 33 had stopped in the ECO's slew session on a clock net that this commit does not mend (run 33's record).
Its synthesis gave run 33's figures (84,207 cells).
Nothing after synthesis was read from this run.
