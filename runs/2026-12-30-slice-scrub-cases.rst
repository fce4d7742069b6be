Slice run 16: the scrubber's cases, and the slice from an empty folder
======================================================================

Run ``slice-16`` lays out the slice of RTL c6e380a again and signs it off
with the slice bench of 2e2622e, which adds two directed cases, and the
slice configuration's two planted faults. ``make cie_slice-gds`` ran in the
checkout at ed2be34, while the bench changes were being written (2e2622e
keeps its RTL, constraints and flow), with 8 threads a stage in an empty
build folder, every stage from synthesis to GDS, from 13:35 to 15:56 UTC (the ECO stage's reroute
of every signal net took 60 minutes of that). ``signoff run
signoff/cie_slice.toml -j 6`` then ran at 98a03ad on that build, without
``--record``, from 15:57 to 16:24 UTC. Beside it, CI ran from a clean
clone of 98a03ad with an empty HOME.

Cause
-----

Two one-line faults of ``rtl/cie_slice_scrub.v`` line 66, the condition
under which the scrubber adds the ways whose write entered to its record
of the ways done in the current set, passed every bench:

- ``else if (!(result))``: the record takes the writes (learns,
  refreshes) that enter in cycles without a scrub result, so a write
  between two scrub reads makes the next set's read skip a way, which is
  then neither cleared nor aged in the pass; and it no longer takes the
  writes of a scrub read whose writes entered in part.
- ``else if (1'b0)``: the record never takes a partial result, so the
  set's read after a dropped scrub write judges the way whose write
  entered a second time and ages it twice.

No bench case ran a scrub pass while the lanes wrote, and none dropped a
scrub write beside an entered one and then looked at the ages.

Fix
---

Two cases in the slice bench's directed run (``tb/cie_slice_tb.sv``):

- scrub pass beside lane writes: every even set holds two dead entries,
  both lanes learn new flows into odd sets and hit known ones for one
  whole pass at ``SCRUB_GAP`` 0, and then the tree returns with its
  generation; none of the 256 dead entries may hit. With the first fault
  18 to 30 survive (seeds 1 to 7).
- scrub read again after a dropped write: set 0x20 holds A in way 0 at
  age 1 and B in way 1 at age 0 when a pass starts, and one packet of A,
  at one of 14 offsets around the scrub read of the set, refreshes A.
  A later learn into the dead set takes the way of the higher age (way 0
  on a tie), so by the specification the way it replaces goes from 0 to
  1 once as the packet moves later. On the RTL: 0 at offsets 0 to 9, 1 at
  10 to 13. With the second fault (and with the first):
  ``0 0 1 1 1 1 0 0 0 0 1 1 1 1``, since B is aged to 2 where the refresh
  dropped the scrub's way-0 write.

Both faults are ``[[fault]]`` entries of ``signoff/cie_slice.toml``
(patches in ``tests/faults/``); the sign-off ``faults`` check plants each
in a copy of the project and runs ``make slice-directed`` there, which
must pass on a clean copy and fail with the case's message.

Result
------

``cie_slice``: SIGNOFF PASS, 30 checks passed, not applicable: frozen,
antenna, rebuilt, levels (``runs/excerpts/slice-16/signoff-cie_slice.verdicts.txt``).
Every figure of the run equals pass-15b's (setup +4.6 ps at SS, hold
+10.1 ps at FF, 22,640 cells at synthesis, 18,547 timed endpoints,
30.56 mW), so the layout from an empty folder is pass-12's again, and the
``record`` check passed against ``runs/signoff.csv``. Beside pass-15b's
27 checks, ``lock`` passed (the run was in the checkout), ``faults``
passed both items (``runs/excerpts/slice-16/faults.txt``) and ``record``
passed. Mutants: 30 of 30 and 19 of 20, as in pass-15 (survivor 109). The final
summary of the flow is ``runs/excerpts/slice-16/cie_slice.final.summary.txt``.

CI at 98a03ad passed (exit status 0) in 1,448 s beside the sign-off run;
its ``faults`` check passed at the slice and had nothing to judge at the
tree manager and the top.

Not run or not checked
----------------------

- ``gatesim`` runs the top bench alone, so the two new cases ran on the
  RTL only; they have not run on the slice's netlists.
- The tree manager's and both tops' sign-off runs were not made again.
  Their configurations do not name the slice bench, and the RTL,
  constraints and flow are those of pass-15b; their results are
  pass-15b's at 9249156.
- ``make checks``, ``make release`` and ``make handoff`` did not run; the
  top levels were not built on this machine in this run.
