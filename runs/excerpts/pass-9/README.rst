Excerpts of run pass-9
======================

Copied from run pass-9 (``make signoff`` at 77e63d1): each top's stage
summaries and worst paths as the flow wrote them under
``build/LEVEL/reports/``, the ECO stage's report, the lines of each
``signoff run`` log that give a check's verdict or a failed item, the
flat timing figures of ``make checks`` and ``make checks-rev2``
(``flat_timing.txt``), and the second revision's
worst flat path at SS (``cie_top_rev2.flat_func_ss_worst.txt``), whose
input delay counts from ``u_slice1/trees.generation[231]_reg`` at
672.0 ps. The partitions' databases are pass-8's (their excerpts are in
``runs/excerpts/pass-8/``).
