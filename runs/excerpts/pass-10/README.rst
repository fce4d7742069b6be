Excerpts of run pass-10
=======================

Copied from run pass-10 (``make signoff`` at 19c2a41) and what followed
it: each top's stage summaries as the flow wrote them under
``build/LEVEL/reports/``, the first revision's worst paths and ECO
report, the lines of each ``signoff run`` log that give a check's verdict
or a failed item (``signoff-cie_top-first.txt`` is the run inside ``make
signoff`` that failed ``levels``, ``signoff-cie_top.txt`` the run started
again by hand), the release run of the slice, the second revision's
stopped ECO stage (``cie_top_rev2.eco_stopped.txt``) and the reroute of
its unchanged routed database (``cie_top_rev2.reroute_unchanged.txt``),
the mutant runs with the top bench alone at ef7b043, and the verdict
lines of the first revision's own checks (``checks_base.txt``). The
partitions' databases are pass-8's (their excerpts are in
``runs/excerpts/pass-8/``).

Run pass-10b (the second revision from its ECO stage at 1242ec5):
``cie_top_rev2.eco_pass10b.txt`` and ``cie_top_rev2.eco_pass10b_log.txt``
(the ECO stage's report and its reroute), the final stage's summary and
worst paths, ``signoff-cie_top_rev2.txt``, ``checks_rev2.txt`` and
``flat_timing_rev2.txt``. The release runs of both partitions at f2e2a89
are ``release-cie_slice-f2e2a89.txt`` and ``release-cie_tm-f2e2a89.txt``;
``release-cie_slice-19c2a41.txt`` is the first, which failed ``mutants``.
