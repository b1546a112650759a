Runs
====

One row for each run that decided something. Setup is at SS in ``func``,
hold at FF, both in ps; area is the standard-cell area in um2, and hold
buffers are those of the final netlist. A record of
each run stands beside this table.

===  =================================  =========  ==============  =======  =======  ========  ========  =======  ========  ============
No.  Record                             Commit     Stage reached   WNS      TNS      Hold      Overflow  DRC      Area      Hold buffers
===  =================================  =========  ==============  =======  =======  ========  ========  =======  ========  ============
1    001-lane-count (12, 16, 18 lanes)  f83682d    synthesis       n/a      n/a      n/a       n/a       n/a      n/a       n/a
2    002-placement-16-lanes             72de347    placement       +54.7    0        n/a       n/a       n/a      n/a       n/a
3    003-mutants-and-gate-level         472fe64    placement       +59.9    0        n/a       n/a       n/a      n/a       n/a
4    004-first-route-and-signoff        d504c20    sign-off        +29.0    0        +3.8      0         0        10,768    3,743
5    005-signoff-pass                   2c45bf5    SIGNOFF PASS    +29.0    0        +3.8      0         0        10,768    3,743
6    006-scan-restitch                  f7231ae    sign-off, FAIL  +22.3    0        +6.1      0         0        n/a       1,474
7    007-signoff-with-views             178569e    SIGNOFF PASS    +29.0    0        +3.8      0         0        10,768    3,743
8    008-idle-gate-assertions           a3b86e1    function        n/a      n/a      n/a       n/a       n/a      n/a       n/a
9    009-scan-order-and-clock-tree      13b60cc    sign-off, FAIL  +29.3    0        +3.7      0         0        10,461    746
10   010-release-1.0                    eac4ac1    SIGNOFF PASS    +29.3    0        +3.7      0         0        10,461    746
11   010-release-1.0 (--release)        8613dbb    SIGNOFF PASS    +29.3    0        +3.7      0         0        10,461    746
12   011-release-1.0.1                  d0d401b    final (layout   n/a      n/a      n/a       n/a       n/a      10,461    746
                                                   unchanged)
13   012-eco1-stage-gates (rtl check)   d2d9344    sign-off, FAIL  n/a      n/a      n/a       0         0        10,473    814
14   012-eco1-stage-gates (no record)   38165f6    sign-off, FAIL  +29.4    0        +3.7      0         0        10,473    814
15   012-eco1-stage-gates (--record)    6b9500a    SIGNOFF PASS    +29.4    0        +3.7      0         0        10,473    814
16   013-release-1.1, release 1.0.1     35fea98    SIGNOFF PASS    +29.3    0        +3.7      0         0        10,461    746
17   013-release-1.1, ECO 1             35fea98    SIGNOFF PASS,   +29.4    0        +3.7      0         0        10,473    814
                                                   eq-eco FAIL
18   013-release-1.1, release 1.0.1     dd13847    SIGNOFF PASS    +29.3    0        +3.7      0         0        10,461    746
19   013-release-1.1, ECO 1             dd13847    SIGNOFF PASS    +29.4    0        +3.7      0         0        10,473    814
20   014-fec16 (first route)            e8b9231    final, 2        +22.0    0        +6.1      0         2        n/a       n/a
                                                   router markers
21   014-fec16 (--record)               821d933    SIGNOFF PASS    +26.9    0        +4.0      0         0        11,156    981
22   015-release-1.2, release 1.0.1     074aabf    SIGNOFF PASS    +29.3    0        +3.7      0         0        10,461    746
23   015-release-1.2, ECO 1             074aabf    SIGNOFF PASS    +29.4    0        +3.7      0         0        10,473    814
24   015-release-1.2, fec16             074aabf    SIGNOFF PASS    +26.9    0        +4.0      0         0        11,156    981
25   016-fec16-spares                   c48c0ad    SIGNOFF PASS    +33.8    0        +4.0      0         0        11,276    1,181
26   017-eco2-revision (--record)       c48c0ad    SIGNOFF PASS    +33.8    0        +4.0      0         0        11,276    1,181
27   016-fec16-spares (--record)        c48c0ad    SIGNOFF PASS    +33.8    0        +4.0      0         0        11,276    1,181
28   018-release-1.3 (first run)        7ef0301    3 PASS, ECO 2   n/a      n/a      n/a       0         0        n/a       n/a
                                                   FAIL
29   018-release-1.3, release 1.0.1     21df15e    SIGNOFF PASS    +29.3    0        +3.7      0         0        10,461    746
30   018-release-1.3, ECO 1             21df15e    SIGNOFF PASS    +29.4    0        +3.7      0         0        10,473    814
31   018-release-1.3, fec16             21df15e    SIGNOFF PASS    +33.8    0        +4.0      0         0        11,276    1,181
32   018-release-1.3, ECO 2             21df15e    SIGNOFF PASS    +33.8    0        +4.0      0         0        11,276    1,181
33   019-fec16_1g2-trial                e2abbe8    sign-off, FAIL  +31.1    0        +4.0      0         0        11,302    1,334
34   020-fec16_1g2                      0d93505    SIGNOFF PASS    +20.0    0        +2.4      0         0        11,314    1,492
35   021-release-1.4, release 1.0.1     3dc4fea    SIGNOFF PASS    +29.3    0        +3.7      0         0        10,461    746
36   021-release-1.4, ECO 1             3dc4fea    SIGNOFF PASS    +29.4    0        +3.7      0         0        10,473    814
37   021-release-1.4, fec16             3dc4fea    SIGNOFF PASS    +33.8    0        +4.0      0         0        11,276    1,181
38   021-release-1.4, ECO 2             3dc4fea    SIGNOFF PASS    +33.8    0        +4.0      0         0        11,276    1,181
39   021-release-1.4, fec16_1g2         3dc4fea    SIGNOFF PASS    +20.0    0        +2.4      0         0        11,314    1,492
40   022-sram-hold (compact, lift 2)    5fd9b96    final, not      +27.2    0        +6.1      0         0        n/a       524
                                                   signed off
41   023-fec16_compact (trial)          8ad1f79    sign-off, FAIL  +30.3    0        +3.6      0         0        11,266    1,162
                                                   (record)
42   023-fec16_compact (--record)       f070a77    SIGNOFF PASS    +31.0    0        +3.8      0         0        11,232    524
43   024-release-1.5, release 1.0.1     fd2fb4e    SIGNOFF PASS    +29.3    0        +3.7      0         0        10,461    746
44   024-release-1.5, ECO 1             fd2fb4e    SIGNOFF PASS    +29.4    0        +3.7      0         0        10,473    814
45   024-release-1.5, fec16             fd2fb4e    SIGNOFF PASS    +33.8    0        +4.0      0         0        11,276    1,181
46   024-release-1.5, ECO 2             fd2fb4e    SIGNOFF PASS    +33.8    0        +4.0      0         0        11,276    1,181
47   024-release-1.5, fec16_1g2         fd2fb4e    SIGNOFF PASS    +20.0    0        +2.4      0         0        11,314    1,492
48   024-release-1.5, fec16_compact     fd2fb4e    SIGNOFF PASS    +31.0    0        +3.8      0         0        11,232    524
===  =================================  =========  ==============  =======  =======  ========  ========  =======  ========  ============

Run 6's slack and hold are the flow's own figures, since its sign-off run
was stopped after three failed checks. Run 9 failed only the record check,
because its cell area differs from the one recorded in run 7. Run 3's slack is that of the placed 12-lane design (worst path from the
lanes' ``product_first_q`` into the 36-bit accumulate loop), with ideal
clocks and estimated parasitics. Run 10 is release 1.0, and run 11 the same
build under the release bars.

Run 12 rebuilt the layout stages from the clock tree on with the router's
own steps in hook procs and gave the release's checksums. Run 13 ran the
ECO's first patch (commit d2d9344) with the ECO stage as it was committed
later. It was stopped after its rtl check failed on the divider's array
written on 16 clocks, and it has no slack figures of its own. Runs 14 and
15 are the ECO's configuration after that fix; run 14 failed only the
record, which had no row for the ECO yet. Runs 16 to 19 are the sign-off
runs of two release runs from an empty build folder. In the first (runs 16
and 17) every sign-off check and own check passed but the ECO's own
equivalence job, which ended inconclusive on the renamed divider registers.
The second (runs 18 and 19), with that job fixed, is release 1.1. Runs 20 and 21 are the 16-lane derivative ``fec16``. Run
20's slack and hold are the flow's own figures, since it stopped at the
router's two markers and was not signed off. Runs 22 to 24 are release 1.2, rebuilt from an empty
build folder with ``make signoff``. Run 25 is the derivative with its spare cells,
whose figures stayed within 2% of release 1.2's rows, and run 27 the same
layout signed off again with ``--record`` to renew those rows. Run 26 is
ECO 2 on run 25's layout. Run 28 was the first release run of
release 1.3, in which ECO 2's sign-off found no patched RTL or synthesis;
its other three levels passed, and it is summed up in one row. Runs 29 to
32 are release 1.3, rebuilt from an empty build folder with ``make
signoff``. Run 33 is the
derivative laid out at 833 ps as it is, whose sign-off failed only the
record, which had no row for the grade yet. Run 34 is the grade
``fec16_1g2`` with the derivative's pins, signed off with ``--record``. Runs 35 to 39
are release 1.4, rebuilt from an empty build folder with ``make
signoff``.

Run 40 is a scratch layout of the compact derivative from the clock tree
on, with the SRAM clock buffers hung two tree buffers higher; its slack and
hold are the flow's own figures, since it was not signed off. Run 41 is
the compact derivative's trial, whose sign-off failed only the record,
which had no row for the level yet, and run 42 the level with the SRAM
clock lift, signed off with ``--record``. Runs 43 to 48
are release 1.5, rebuilt from an empty build folder with ``make
signoff``.
