Excerpts of run pass-8
======================

Copied from run pass-8 (the clean ``make signoff`` at 58fe14b): each
level's stage summaries and worst paths as the flow wrote them under
``build/LEVEL/reports/``, the ECO stage's report, the clock balance's
listings (cut to their 15 earliest and 15 latest sinks), and the lines of
each ``signoff run`` log that give a check's verdict or a failed item.
The second revision's sign-off excerpt was taken while its run went on,
unless it ends in a SIGNOFF line.
