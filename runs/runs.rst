Runs
====

One row per run of the flow that decided something. Slack is setup in rate_a at ss
(1.60 V, 100 C) with 5% OCV and the specification's uncertainties, in ns. Area is the die.
Each run's record is the file named in its first column.

=============== ======== ============= ======== ======== ========= ========= ========= ==========
Run             Commit   Stage reached WNS      TNS      Hold WNS  Overflow  DRC       Area (mm2)
=============== ======== ============= ======== ======== ========= ========= ========= ==========
place-1.rst     f4bc01d  placement     -0.094   -0.094   +0.154    not run   not run   6.367
route-1.rst     af51748  sign-off      -0.315   -4.919   -3.078    not kept  12 (deck) 6.379
route-1.rst     af51748  sign-off      -0.093   not kept -3.234    not kept  12 (deck) 6.379
route-3.rst     09e09e3  sign-off      -0.187   not kept -0.118    none      23 (deck) 6.379
route-4.rst     79ad7a6  sign-off      -0.245   -2.349   +0.099    none      10 (deck) 6.379
trials-5.rst    c2640df  ECO (r5a)     -0.319   -7.206   +0.102    none      0 router  6.379
trials-5.rst    0981f26  ECO (r5b)     -0.136   -0.924   +0.101    none      0 router  6.379
trials-5.rst    0981f26  ECO (r5c)     +0.005   0.000    +0.101    none      0 router  6.379
trials-5.rst    07ef7be  ECO (r5d)     -0.055   -0.088   +0.102    none      0 router  6.379
trials-5.rst    9e25cd2  ECO (r5e)     +0.094   0.000    +0.100    none      0 router  6.379
trials-5.rst    15c51c9  ECO (r5g)     +0.094   0.000    +0.100    none      0 router  6.379
route-5.rst     c8e9456  sign-off      +0.080   0.000    -0.053    none      0 (deck)  6.379
trials-6.rst    d817c28  ECO (t6b)     +0.087   0.000    +0.061    none      0 router  6.379
trials-6.rst    2d3c2e4  ECO (t6d)     +0.041   0.000    +0.190    none      0 router  6.379
trials-6.rst    fdaf5b1  ECO (t6e)     -0.018   -0.018   +0.169    none      0 router  6.379
trials-6.rst    393b950  ECO (t6f)     +0.068   0.000    +0.169    none      0 router  6.379
trials-6.rst    963af8d  ECO (t6g)     -0.038   -0.040   +0.153    none      0 router  6.379
trials-6.rst    29418ca  ECO (t6h)     +0.056   0.000    +0.167    none      0 router  6.379
route-6.rst     29418ca  sign-off      +0.068   0.000    +0.097    none      0 (deck)  6.379
trials-7.rst    1f96bd6  ECO (t7a)     +0.049   0.000    +0.163    none      0 router  6.379
trials-7.rst    77b1c5b  ECO (t7b)     +0.049   0.000    +0.163    none      0 router  6.379
trials-7.rst    1f96bd6  ECO (t7c)     +0.111   0.000    +0.168    none      0 router  6.379
route-7.rst     dcc4dac  sign-off      +0.115   0.000    +0.102    none      0 (deck)  6.379
trials-8.rst    34e1bbe  ECO (t8a)     +0.020   0.000    +0.138    none      0 router  6.379
trials-8.rst    34e1bbe  ECO (t8b)     +0.101   0.000    +0.139    none      0 router  6.379
trials-8.rst    34e1bbe  ECO (t8c)     +0.065   0.000    +0.142    none      0 router  6.379
trials-8.rst    340c64e  ECO (t8d)     +0.054   0.000    +0.142    none      0 router  6.379
trials-8.rst    340c64e  ECO (t8e)     -0.159   -1.010   +0.140    none      0 router  6.379
trials-8.rst    340c64e  ECO (t8g)     -0.003   -0.003   +0.167    none      0 router  6.379
trials-8.rst    340c64e  ECO (t8h)     +0.072   0.000    +0.142    none      0 router  6.379
trials-8.rst    340c64e  ECO (t8i)     +0.128   0.000    +0.150    none      0 router  6.379
trials-8.rst    340c64e  ECO (t8j)     -0.506   -1.028   +0.145    none      0 router  6.379
trials-8.rst    1879576  ECO (t8k)     +0.075   0.000    +0.145    none      0 router  6.379
trials-8.rst    ba4dfa3  ECO (t8l)     +0.083   0.000    +0.145    none      0 router  6.379
route-8.rst     ba4dfa3  sign-off      +0.176   0.000    +0.092    none      0 (deck)  6.379
trials-9.rst    c2d4f54  ECO (u7)      -0.10    not kept not kept  none      0 router  6.379
trials-9.rst    c2d4f54  ECO (u8)      -1.261   -2.366   +0.122    none      0 router  6.379
trials-9.rst    c2d4f54  ECO (u9)      -0.908   not kept +0.122    none      0 router  6.379
trials-9.rst    c2d4f54  ECO (u10)     -0.532   -0.984   +0.144    none      0 router  6.379
trials-9.rst    c2d4f54  ECO (u11)     -0.537   -0.741   +0.144    none      0 router  6.379
trials-9.rst    ff742d0  ECO (u12)     -8.076   -110.290 +0.135    none      0 router  6.379
trials-9.rst    ff742d0  ECO (u14)     -0.482   -0.849   +0.105    none      0 router  6.379
trials-9.rst    ff742d0  ECO (u15)     -0.300   -1.391   +0.105    none      0 router  6.379
trials-9.rst    ff742d0  ECO (u16)     -0.055   -0.089   +0.105    none      0 router  6.379
trials-9.rst    8a86d83  ECO (u18)     -0.334   -1.201   +0.105    none      0 router  6.379
route-9.rst     025d55c  sign-off      -0.024   -0.027   +0.077    none      0 (deck)  6.379
trials-10.rst   64f8ae2  ECO (v7)      +0.181   0.000    +0.099    none      0 router  6.379
route-10.rst    19a1053  sign-off      +0.181   0.000    +0.099    none      0 (deck)  6.379
route-10.rst    19a1053  ECO (w1)      +0.105   0.000    +0.104    none      0 router  6.379
route-10.rst    b7e669d  ECO (w2)      +0.105   0.000    +0.104    none      0 router  6.379
route-10.rst    b7e669d  sign-off      +0.181   0.000    +0.099    none      0 (deck)  6.379
route-11.rst    06edeee  ECO (first)   +0.112   0.000    +0.108    none      0 router  6.379
route-11.rst    eed89f8  sign-off      +0.274   0.000    +0.091    none      0 (deck)  6.379
route-12.rst    1960457  ECO (a1)      +0.103   0.000    +0.105    none      0 router  6.379
route-12.rst    1960457  ECO (a2)      +0.181   0.000    +0.110    none      0 router  6.379
route-12.rst    1960457  ECO (a3)      +0.101   0.000    +0.136    none      0 router  6.379
route-12.rst    1960457  ECO (a4)      +0.062   0.000    +0.109    none      0 router  6.379
route-12.rst    1960457  ECO (a5)      +0.062   0.000    +0.109    none      0 router  6.379
route-12.rst    1960457  ECO (a6)      -0.085   -0.402   +0.109    none      0 router  6.379
route-12.rst    160c827  ECO (a7)      +0.080   0.000    +0.105    none      0 router  6.379
route-12.rst    1960457  ECO (a8)      +0.104   0.000    +0.110    none      0 router  6.379
route-12.rst    160c827  ECO (a9)      +0.100   0.000    +0.104    none      0 router  6.379
route-12.rst    160c827  ECO (a10)     +0.120   0.000    +0.116    none      0 router  6.379
route-12.rst    160c827  sign-off      +0.050   0.000    +0.101    none      0 (deck)  6.379
=============== ======== ============= ======== ======== ========= ========= ========= ==========

In route-1 the slack figures are the sign-off command's, after the constraint fixes that
its record describes: setup in rate_a at ss, and the worst hold, which is in shift at ss.
The router's own check found no violation; the 12 markers are the KLayout deck's.
In route-4 WNS and TNS are the sign-off command's on the output budget of rate A, its one
setup miss, and hold is its worst hold slack over all modes and corners. The trials' figures
are the flow's own after the ECO (setup in rate_a at ss, hold at ff); their commits are
those the trials were built from, with the flow changes that the next commit made. In
route-5 the slack figures are the sign-off command's: setup passes everywhere, and the worst
hold is in shift at ff. In t6b the hold figure is the sign-off command's on its slack check.
In route-6 both slack figures are the sign-off command's, whose verdict was SIGNOFF PASS.
t7c was built from 1f96bd6 with the memory tails left out, and not kept.
In route-7 both slack figures are the sign-off command's, whose verdict was SIGNOFF PASS.
t8d is commit 340c64e and t8k commit 1879576; t8e to t8j were built from 340c64e with the
changes that 1879576 made or with ones it left out (runs/trials-8.rst).
t8l is commit ba4dfa3. In route-8 both slack figures are the sign-off command's, whose
verdict was SIGNOFF PASS, and every own check passed.
The u trials were built from the commits named with the flow changes that the next commit
made (runs/trials-9.rst). u7's TNS and hold and u9's TNS were not kept, and
u1 to u4 and u6 stopped before the ECO, in global routing or at the
clock tree stage. In route-9 the slack figures are the sign-off command's (WNS and TNS on
the output budget of rate A, hold over every mode and corner); its verdict was SIGNOFF
FAIL on that budget and on clock slew at ss. For v7 they are the sign-off command's timing group alone, run on the trial's build; that
layout was not signed off.
In route-10 the slack figures are the sign-off command's; its first run (19a1053) gave
SIGNOFF FAIL on one antenna, and its second (b7e669d) SIGNOFF PASS. For w1 and w2 they are
the flow's own after the ECO (hold at ff), on the first run's routed database; each was
judged by the sign-off's antenna check alone, w1 failing and w2 passing.
In route-11 the first build's figures are the flow's own after the ECO (hold at ff); it
missed derated insertion on the clock tree check and was not signed off in whole. The
second row is ``make signoff`` on a clean checkout, whose verdict was SIGNOFF PASS, with the
sign-off command's slack figures (hold in shift at ff).

RTL freeze
----------

The RTL is frozen at commit af51748. Its synthesis at ss gives 78,259 cells with
778,407 um2 of standard cells, and with the memories' 2,669,976 um2 at 55% utilization
and 1.5:1 this gives the die of 3087.1 x 2066.3 um (6.379 mm2). Later RTL changes need a
reason from a report, a review or a failing test.

Since the freeze the RTL has changed five times, each for a failing test or report: the
clock switch's handling of a stopped clock (07ef7be, the switch's test with one clock held
low), its reset order (fdaf5b1, the switch's test with the routed delays and with skewed
resets), a read register beside each accumulator bank (393b950, the clock tree check's
read margins), and the switch's clear of a stopped side during ``rst_core_n`` (2a85eee, the
switch's test with the routed delays and with skewed resets at a power-up with one clock
held low), and the register port's time-out with the channelizer's read enable (06edeee,
the bench's oneclock and collide runs). The outline stays as derived from the frozen
synthesis.
In route-12 the trials' figures are the flow's own after the ECO (setup in rate_a at ss,
hold at ff). a1 to a6 and a8 were built from 1960457 with the flow changes that their
record names, a7 is commit 160c827, and a9 and a10 are 160c827 with a guard under the
balance's target. The sign-off figures are the sign-off command's, whose verdict was
SIGNOFF PASS.
