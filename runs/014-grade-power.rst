.. ==========================================================================
.. 014-grade-power.rst   Power of the 133 MHz grade and routing overflow
.. ==========================================================================

=============================================================
Flow runs 014 to 018: grade power, route overflow, row reset
=============================================================

Release 2.0 drew 28.20 mW at typical on the sustained workload in sign-off
(S21) against the grade's bound of 25.33 mW, and its global routing left 22
overflowed cells. The breakdown of that layout (run B1,
``runs/power-breakdown-2.0.rst``) gave 26.23 mW, with 4.43 mW in clock
buffers and 10.77 mW in the lanes. The changes were chosen from it
(:doc:`../doc/spec` section 12.1) and laid out in three runs, each in full,
each measured with ``make power-breakdown`` and with sign-off's ``power``
check alone. Run 017 then mended the row's release of ``rst_n``, which run
015 had broken.

==========  ============================  ==================================
Run         Commit                        Content
==========  ============================  ==================================
014         66c0627 RTL, flow of 42cbeab  Release 2.0's RTL with the new
                                          clock tree, tie cells and strip
015         7d36d3f                       Shared lane read control, held
                                          sample removed, clock-gate reset
                                          terms, with the flow of run 014
016         9348010 (branch, not merged)  Run 015 with the score registers'
                                          data held between loads
017         7d36d3f RTL, flow of a5f8ba5  Run 015 with the release of
                                          ``rst_n`` repaired for the row
018         d4a9079 RTL, flow of 2b5955f  Run 017 with the argmax fix of
                                          design review X1
==========  ============================  ==================================

1 Clock tree
============

The tree builder aimed at a slew of 84 ps at the registers and left 2,405
leaf buffers of 3.5 sinks on average. Five trees were built from release
2.0's placement with the same skew bound and compared by the timer's clock
group at the slow corner with default activity, which counts every clock
net as ungated and so judges the structure only.

===========================  ========  =========  =========  ==========
Slew aim, cluster diameter   Buffers   Skew (ps)  Wire (mm)  Clock (mW)
===========================  ========  =========  =========  ==========
84 ps (own), 60 um           3,071     398        289        8.00
0.15 ns, 100 um              2,036     353        271        6.27
0.15 ns, 150 um              1,908     608        261        6.53
0.17 ns, 100 um              2,137     492        272        6.56
0.20 ns, 150 um              1,785     522        259        5.93
===========================  ========  =========  =========  ==========
 
The tree at 0.15 ns within 100 um was taken. The two wider ones spend the
skew cap of 0.6 ns before routing, and the tree at 0.17 ns came out larger.

2 Routing overflow
==================

The 22 overflowed cells of run 012 lay east of bank 3, from x = 1,786 to
1,879 um along the bank top. Of the 24 nets in the worst cell, 22 were SRAM
tie nets: the repair gives each tied pin a tie cell, but put all 63 of bank
3's beside the bank, because the capture region covers the rows over its
pins, and their nets ran along the bank top. Each tie cell now goes to the
first row outside the pin halo at its pin, into the region there. That left
4 cells at the core edge, where lane 3's cells filled the strip between the
bank and the core edge, which leads nowhere. The strip is now blocked like
the channels between the banks.

==============================  ==================  ===============
Run                             Overflowed cells    Setup at grt
==============================  ==================  ===============
012 (release 2.0)               22                  +0.154 ns
014, tie cells at pins only     4                   +0.248 ns
014                             0                   +0.182 ns
015                             0                   +0.207 ns
==============================  ==================  ===============

3 Power
=======

The breakdowns of the three runs are compared with release 2.0 in the
following table (load at typical, mW). Runs B2, B3 and B4 are the
breakdowns of runs 014, 015 and 016.

===============================  ==========  ==========  ==========  ==========
Group                            B1 (2.0)    B2 (014)    B3 (015)    B4 (016)
===============================  ==========  ==========  ==========  ==========
Clock buffers and inverters      4.429       3.151       2.808       3.317
Clock gates                      0.418       0.398       0.417       0.446
Register clock pins              3.412       3.385       2.984       2.991
Register data                    4.120       4.161       3.872       3.550
Logic                            4.665       4.498       4.496       4.514
SRAMs                            7.011       7.011       7.011       7.011
Other buffers and inverters      2.169       1.787       1.862       1.913
Total                            26.225      24.392      23.450      23.742
Idle                             2.149       1.747       2.013       2.102
Sign-off power (typical)         28.20       not run     25.147      25.451
===============================  ==========  ==========  ==========  ==========

The lanes fell from 10.77 mW in B1 to 9.55 mW in B2 and 8.65 mW in B3. The
shared read control and the removed held sample gave 0.94 mW in the
breakdown, against 0.98 mW expected: 0.69 mW in register clock and data
pins and 0.34 mW in clock buffers, less 0.09 mW more in other buffers and
clock gates.

Run 016 held the score registers' data at zero between loads. Their data
power fell as expected, and register data fell by 0.32 mW, but the tree that
the builder made for that placement used 192 ``sg13g2_buf_16`` above the
leaves, against 23 in run 015, and its clock buffers took 0.51 mW more. A
tree without ``sg13g2_buf_16`` built from each placement did not settle it:
the timer's clock group fell from 7.91 to 7.19 mW on run 016's placement and
rose from 6.28 to 6.78 mW on run 015's. The tree builder's choice of buffer
sizes moves the total by about 0.3 mW between placements of nearly the same
netlist, which is more than the score change saves, so run 016 was not
taken and release 2.1 is run 015's RTL.

Sizing cells down after routing was tried on run 014's routed layout with
``repair_timing -recover_power 100``: 1,017 cells changed, the timer's total
at the slow corner with default activity fell by 0.3%, and setup slack fell
from +0.116 to +0.011 ns. With a setup margin of 0.3 ns it changed nothing.
It was not taken.

4 Release of rst_n in the row
=============================

``make check-row`` on run 015 failed flat timing: the release of ``rst_n``
missed recovery by 0.115 ns at slow at ``u_link.c1_credit[3]`` of instance
1, against the row's bar of +0.106 ns and +0.260 ns in release 2.0. The
block's own release kept +0.42 ns, and the row takes about 0.53 ns ahead of
the block's pin in its reset buffers and clock tree. Inside the block the
path ran from the pin down 640 um to the gate that joins ``rst_n`` and
``reset_seen`` and then 950 um east to the link's stage 3, on 16 repair
buffers, 12 of them of single or double strength. The tree stage now repairs
the path with 0.7 ns more input delay on ``rst_n``; the other stages keep
the constraints as they are.

=====================================  ==========  ==========
Release of ``rst_n``, slow             Run 015     Run 017
=====================================  ==========  ==========
Block, worst register (routed)         +0.42 ns    +1.41 ns
Flat row, worst register               -0.115 ns   +0.759 ns
Flat row, worst path of all            -0.115 ns   +0.250 ns
=====================================  ==========  ==========

Run 017's breakdown (B5) reads 23.392 mW, and sign-off's power check alone
reads 25.082 mW. The clock tree is that of run 015, since the repair comes
after it.

5 Argmax fix
============

After the first sign-off of run 017 (S26 to S29), design review X1 found
that a cell hangs when a pass ends on an atom 127 picked earlier. The fix
adds the three last tags to the argmax's control gate (commit d4a9079).
Run 018 lays it out with the flow of run 017. The first global route left
one cell over by one track, which the incremental route after the repairs
cleared; the router then copied the first route's marker into its report,
and the flow counted it. The flow now clears those markers first
(commit 2b5955f), and the count reads 0.

=====================================  ==========  ==========
Figure                                 Run 017     Run 018
=====================================  ==========  ==========
Setup at slow, final (flow)            +0.250 ns   +0.265 ns
Hold at fast, final (flow)             +0.063 ns   +0.111 ns
Clock buffers (tree builder)           2,072       1,976
Breakdown load (B5, B6)                23.392 mW   23.170 mW
Of it clock buffers and inverters      2.808 mW    2.616 mW
Breakdown idle                         2.000 mW    1.759 mW
Sign-off power check alone             25.082 mW   24.854 mW
=====================================  ==========  ==========

The three gates' enables add nothing in the load, and the difference is
that of the tree that the builder made for the new placement (section 3).

6 Result
========

Release 2.1 is run 018. Sign-off's power check alone read 24.854 mW, 0.48 mW
under the bound, and S31, the release call's sign-off of the same layout
rebuilt in a fresh clone, read the same 24.854 mW. The tree's spread
between placements of nearly the same netlist is about 0.3 mW, so any later
change of the netlist must be measured again.

``make power-breakdown`` on that rebuilt layout (run B7, in the clone of
S31 to S34) passed its 17 items with the figures of B6. Release 2.0 (B1)
and release 2.1 (B7) are compared by group in the following table (load
and idle at typical, mW).

===============================  ==========  ==========  ==========  ==========
Group                            B1 load     B7 load     B1 idle     B7 idle
===============================  ==========  ==========  ==========  ==========
Clock buffers and inverters      4.429       2.616       not kept    0.976
Clock gates                      0.418       0.414       not kept    0.112
Register clock pins              3.412       2.981       not kept    0.125
Register data                    4.120       3.917       not kept    0.324
Logic                            4.665       4.538       not kept    0.005
SRAMs                            7.011       7.011       not kept    0.001
Other buffers and inverters      2.169       1.694       not kept    0.215
Total                            26.225      23.170      2.149       1.759
===============================  ==========  ==========  ==========  ==========

The modules under load are compared in the following table (mW, B1 from
``doc/spec.rst`` section 12.1).

==========  ==========  ==========  ==========
Module      B1 (2.0)    B7 (2.1)    Change
==========  ==========  ==========  ==========
Lanes       10.771      8.632       -2.139
Banks       8.031       7.812       -0.219
Refit       2.260       2.155       -0.105
Residual    1.099       1.197       +0.098
Argmax      1.719       1.627       -0.092
Intake      0.300       0.280       -0.020
Link        0.833       0.664       -0.169
Bus slave   0.074       0.130       +0.056
Sequencer   0.637       0.534       -0.103
Top         0.502       0.139       -0.363
Total       26.225      23.170      -3.055
==========  ==========  ==========  ==========

Of the 3.06 mW, the new clock tree with the tie cells and the strip gave
1.83 mW (B1 to B2), the lanes' shared read control and the removed held
sample 0.94 mW (B2 to B3), and the layouts of runs 017 and 018 another
0.28 mW (B3 to B6), mostly in their trees' clock buffers. The residual
rose by 0.10 mW, in register data (+0.14 mW), and the bus slave by
0.06 mW, in its clock buffers; neither rise was examined further.

The worst path of each class at the slow corner in S31 is::

    setup         func   +0.266 ns  u_intake.u_queue.u_mem/A_DOUT[15] -> u_intake.u_queue.rdata_q[15]
    output setup  func   +1.644 ns  u_link.s3_res_data[58] -> res_out_data[58]
    recovery      func   +1.580 ns  rst_n -> u_intake.u_queue.read_q/RESET_B
    removal       func   +0.647 ns  release_q[1] -> u_residual.lane_abort/RESET_B
    hold          func   +0.314 ns  g_lane[0].u_lane.bank_addr[1] -> g_lane[0].u_lane.bank_wdata[14]/SCD
    output hold   func   +0.671 ns  u_link.c3_credit[3] -> credit_out[3]
    setup         shift  +18.777 ns u_ahb.cfg_threshold[4] -> scan_lockup/D
    output setup  shift  +17.155 ns inst_id[1] -> ahb_hrdata[1]

The picture ``doc/layout.png`` (``make picture``, committed at 0c14e80) is
drawn from the final DEF of run 018.

Not checked here: timing, clocks and the project's own checks of runs 014
and 016, which are development layouts. Runs 017 and 018 are judged in the
sign-off runs of ``runs/s26-release-2.1.rst``.
