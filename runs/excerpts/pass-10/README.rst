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
