# Listed misses of the release 1.1 hand-off read-back (make eco1-handoff)
#
# The copy of release 1.1's tree reads this list in place of release 1.0's.
# Each row is a pattern on a failing verdict, then '|' and the reason. The
# verdict still shows in check/report.txt, as MISS with this reason, and the
# read-back fails if no verdict matches a row. The README lists every row
# as open.
