..
   ============================================================================
   grade_release_rebuild.rst : release 1.3 rebuilt beside the grade
   ============================================================================

Release 1.3 beside the grade
============================

Release 1.3 must rebuild to the same databases with the grade in the
repository. Its layout was rebuilt twice from a clean clone with an empty
build folder, beside the lock folder (``signoff lock`` passed), by the
layout steps of its ``make signoff``: the spare plan of every level, the
slice (4 threads) and the front end (3 threads) to GDS, their views, the
top (8 threads), ``make eco`` and ``make metal-eco``. The sign-off command
and the project's checks were not run in these rebuilds, since the release
run of ``aaa448e`` holds them for the same databases.

===========  =================================================  ==========
Commit       Grade content at the commit                        Time
===========  =================================================  ==========
``dcc3905``  grade constraints, layout settings and scripts,    841 s
             no grade RTL
``1cdc2fb``  grade RTL, bench, configurations, both full        605 s
             passes' changes and the review's layout fixes
===========  =================================================  ==========

The final DEFs of the slice, the front end, the top, the ECO slice and the
metal top are byte for byte those of the release 1.3 run, in both rebuilds.
The GDS files have the same size and records, and differ only in the date
fields of their library and structure headers (record types BGNLIB and
BGNSTR: 250, 205, 306, 252 and 307 records of the five files). The commits
after ``1cdc2fb`` change only the grade's files, the documents and records,
``scripts/outlines.py``, the study of ``make period-study`` and a log excerpt
in ``tools/logs/``, none of which release 1.3's build reads.

The grade's closure changed ``tools/top.mk``, which release 1.3's top reads,
so that the grade's repair after routing takes its own hold margin and
options. For release 1.3 the file writes the same repair script as before,
byte for byte, but the text of the file is an input of the top's tree
stage. Release 1.3 was therefore rebuilt a third time in the same way.

===========  =================================================  ==========
Commit       Grade content at the commit                        Time
===========  =================================================  ==========
``993db58``  the closure's layout, constraints and register     636 s
             port change, and the grade's ``tools/top.mk``
===========  =================================================  ==========

The five final DEFs are again byte for byte those of the release 1.3 run,
and the slice's and the top's GDS files have the release run's sizes.
