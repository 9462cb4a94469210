# Listed misses of the release 1.1 hand-off read-back (make eco1-handoff)
#
# The copy of release 1.1's tree reads this list in place of release 1.0's.
# Each row is a pattern on a failing verdict, then '|' and the reason. The
# verdict still shows in check/report.txt, as MISS with this reason, and the
# read-back fails if no verdict matches a row. The README lists every row
# as open.

arcs slow scan scan_out\[0\] late clock-to-output: difference * | release 1.1's layout of ECO 2: the model's clock-to-output arcs of scan_out[0] read 7 to 8.5 ps under the block's own arrivals at every load of the table (2.7 to 92 fF), so the offset is not the output wire, which is 25 um long; the cause is not found. scan_out[0] is a shift-mode output, timed at 10 ns
arcs slow scan scan_out\[0\] early clock-to-output: difference * | as the late arc of scan_out[0]; an early arc under the block is pessimistic for hold at the level above
arcs slow engine eng4_req_ready early clock-to-output: difference * | release 1.1's layout of ECO 2: the model's early arc reads 5 to 6.2 ps under the block's own arrival at every load of the table, pessimistic for hold at the level above; the late arc is within 6 ps; the cause is not found
arcs slow late clock-to-output: 11 of 12 sampled arcs within 6.0 ps, largest difference * (scan_out\[0\]) | the sum over the sampled arcs, failed only by the scan_out[0] arc above
arcs slow early clock-to-output: 10 of 12 sampled arcs within 6.0 ps, largest difference * (scan_out\[0\]) | the sum over the sampled arcs, failed only by the scan_out[0] and eng4_req_ready arcs above
