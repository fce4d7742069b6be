Excerpts of run pass-12
=======================

Copied from run pass-12 (pass-11's build folder, stages rerun by make at
666997e and 143a9ef, sign-off runs at f115828): the slice's clock split
report and both rounds of its ECO stage, each level's global-route and
final stage summaries as the flow wrote them under
``build/LEVEL/reports/``, the tops' ECO reports, and the lines of each
``signoff run`` log that give a check's verdict or a failed item
(``signoff-cie_top_rev2-first.txt`` is the second revision's first run,
which found no pin order).
