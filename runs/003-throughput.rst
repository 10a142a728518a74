Throughput against the cycle limits
===================================

The first whole run of the testbench under the sign-off command
(``--only lock,design,bench``) passed every run on the RTL, and gave the
cycle figures in the first column. The engine was then reworked three times
(commit messages name each step).

=====================  =======  ======  ===========================
figure                 first    now     limit
=====================  =======  ======  ===========================
update_cycles          87,838   75,307  76,800
group_cycles           343      294     300
mask_group_cycles      465      308     336
pivot_cycles           18       18      20 (design aim 14)
=====================  =======  ======  ===========================

The steps were: solve-buffer hazards tracked by row and round, with the next
group's factor read during the corrections and the write-back during the
solve (343 to 318 cycles a group); the next group's deletions run during the
corrections (every leave mask within 329); the coefficient drain starts once
rows 0 to 2 are final (315); and each back-substitution row starts from
``y`` times its reciprocal, rounded in the lane, in place of a separate scale
pass (294 a group, 75,304 a pass).

The worst leave mask is 0x03 (two lowest lines leaving, 12 pivot steps) at
308 cycles. The largest pivot interval, 18 cycles, is in the factor pass:
reciprocal (8 cycles), a register, the scale (4) and the last term (5).
Deletions give 8 to 16 cycles.
