.. ============================================================================
.. runs.rst              Table of layout runs
.. ============================================================================

##############
Layout runs
##############

Each run that decided something has a record beside this table. Slacks are
at the slow corner in ps, hold at the slow corner unless marked FF; area is
standard cells in um2. DRC counts router violations.

The commits named for runs flow-chain to release-2 (256e57f, a954d40,
9d1f2b8, 3065da9 and 859c8d9) belong to an earlier history of this
repository that was not kept; flow-chain ran on dcf9d22 with the flow's
changes not yet committed. Their files were committed again as the commits
that follow dcf9d22, and run release-3 built and checked commit 76fd456 of
this history from a clean checkout. Runs store-1 to store-4 built the
170-diagonal traceback store in the working checkout (runs/store-a.rst),
and runs trace3-1 to trace3-5 the three trace units (runs/trace3.rst).
Runs release-4 to release-7 are ``make signoff`` from clean checkouts
(runs/release.rst); release-6 is release 1.1 and release-7 release 1.2.
Run commit-a laid out the top on the mended commit handshake in the working
checkout before commit bce3217 held it (runs/release.rst, run release-7).

=============  =======  =========  ===========  =======  =======  =========  ======  =====  ==================================
run            level    commit     stage        WNS      TNS      hold       ovfl    DRC    area and cells
=============  =======  =========  ===========  =======  =======  =========  ======  =====  ==================================
synth-lanes    tile     cc3b525    synthesis    \-       \-       \-         \-      \-     3,915 (24,518 cells at 12 lanes)
tile-a         tile     5cac7e3    routed       +15.9    0        +7.5       49      0      5,198 (31,558 cells)
tile-b         tile     5cac7e3    sign-off     +22.0    0        +7.2 FF    \-      0      5,165 (SIGNOFF PASS)
top-a          top      d15d753    placed       -13.6    -13.6    +1.3       \-      \-     3,170 synthesis (22,071 cells)
top-a          top      d15d753    groute       +29.3    0        +10.0      0       \-     \-
top-b          top      11ce932    sign-off     +30.0    0        +5.7 FF    0       0      SIGNOFF FAIL (IR, LVS, lists)
top-b          top      f44c7a2    routed       +10.4    0        +8.9       0       0      45,506 cells
tile-c         tile     2cb66f4    routed       +15.9    0        +3.0       0       0      5,226 (31,954 cells)
tile-c         tile     582172e    sign-off     +33.6    0        +2.5 FF    \-      0      SIGNOFF PASS
top-c          top      4979c4c    routed       +45.8    0        +8.7       0       0      45,222 cells
top-c          top      4979c4c    sign-off     +42.8    0        +6.9 FF    0       0      SIGNOFF PASS (second run)
flow-chain     tile     dcf9d22    routed       +19.3    0        +5.7 FF    122     0      5,184 (31,476 cells)
flow-chain     tile     dcf9d22    timing       +31.8    0        +5.1 FF    \-      \-     sign-off timing checks pass
flow-chain     top      dcf9d22    routed       +38.6    0        +8.7 FF    0       0      44,933 cells
traceback-a    top      256e57f    routed       +18.1    0        +9.2 FF    0       0      47,256 cells (steering 19.4 ps flat)
traceback-a    top      a954d40    routed       +30.2    0        +9.2 FF    0       0      47,256 cells, 19 hold buffers SLVT
tile-d         tile     9d1f2b8    sign-off     +31.8    0        +5.1 FF    \-      0      5,151 (SIGNOFF PASS)
release-1      tile     3065da9    sign-off     +31.8    0        +5.1 FF    \-      0      5,151 (SIGNOFF PASS)
release-1      top      3065da9    sign-off     \-       \-       \-         \-      \-     stopped by a machine shutdown before its verdict
release-2      tile     859c8d9    routed       +19.3    0        +5.7 FF    \-      0      31,476 cells
release-2      tile     859c8d9    sign-off     +31.8    0        +5.1 FF    \-      0      5,151 (SIGNOFF PASS, also --release)
release-2      top      859c8d9    routed       +30.2    0        +9.2 FF    \-      0      47,256 cells
release-2      top      859c8d9    sign-off     +32.7    0        +7.1 FF    0       0      5,945 (SIGNOFF PASS)
release-3      tile     76fd456    routed       +19.3    0        +5.7 FF    \-      0      31,476 cells
release-3      tile     76fd456    sign-off     +31.8    0        +5.1 FF    \-      0      5,151 (SIGNOFF PASS, also --release)
release-3      top      76fd456    routed       +30.2    0        +9.2 FF    \-      0      47,256 cells
release-3      top      76fd456    sign-off     +32.7    0        +7.1 FF    0       0      5,945 (SIGNOFF PASS, also --release)
store-1        top      567963d    routed       +43.5    0        +7.8       \-      0      52,779 cells, 24-load rule failed (60)
store-1        top      567963d    sign-off     \-       \-       \-         \-      \-     trial, bench of release 1.0, stopped in DRC
store-2        top      e8eb240    routed       +32.7    0        +8.7       \-      0      55,400 cells, utilization 62.56% failed
store-3        top      d8870c0    routed       +31.1    0        +8.7       \-      0      52,497 cells, 62.3%
store-3        top      8fcb7dc    sign-off     +32.4    0        +8.4 FF    \-      \-     25 items passed, stopped in DRC, no verdict
store-4        top      61e93e2    routed       +40.5    0        +6.2       \-      0      52,103 cells, 62.3%, routed top equal to RTL
clean-a        tile     e57c615    sign-off     +31.8    0        +5.1 FF    \-      0      5,151 (SIGNOFF PASS), clean checkout
clean-a        top      e57c615    sign-off     +46.0    0        +5.0 FF    \-      0      SIGNOFF PASS, model-sequence failed
trace3-1       top      b129f90    routed       -124.0   -24995   +8.4       \-      0      55,325 cells, read data to read address
trace3-2       top      bc41cb2    routed       +12.2    0        +5.5       \-      0      55,486 cells, utilization 62.58% failed
trace3-4       top      25a1d46    routed       +19.3    0        +9.4       \-      0      51,825 cells, 62.3%, RTL equivalence undecided
trace3-5       top      169f2c1    routed       +23.9    0        +9.0       \-      0      53,300 cells, 62.4%, synthesized top equal to RTL
release-4      tile     169f2c1    sign-off     +31.8    0        +5.1 FF    \-      0      5,151 (SIGNOFF PASS, also --release)
release-4      top      169f2c1    sign-off     \-       \-       \-         \-      \-     design item failed (13 bench runs), stopped
release-5      tile     671a54b    sign-off     +31.8    0        +5.1 FF    \-      0      5,151 (SIGNOFF PASS, also --release)
release-5      top      671a54b    sign-off     \-       \-       \-         \-      \-     every ended item passed, no verdict (DRC)
release-6      tile     a8e76e9    sign-off     +31.8    0        +5.1 FF    \-      0      5,151 (SIGNOFF PASS, also --release)
release-6      top      a8e76e9    sign-off     +27.1    0        +8.7 FF    0       0      6,606 (SIGNOFF PASS, also --release)
commit-a       top      bce3217    routed       +24.7    0        +9.4       \-      0      53,708 cells, mended commit handshake, trial
commit-a       top      bce3217    timing       +32.4    0        +9.4 FF    \-      \-     sign-off size to corners items pass
release-7      tile     18d1cd6    sign-off     +31.8    0        +5.1 FF    \-      0      5,151 (SIGNOFF PASS, also --release)
release-7      top      18d1cd6    sign-off     +32.4    0        +9.4 FF    0       0      6,657 (SIGNOFF PASS, also --release)
=============  =======  =========  ===========  =======  =======  =========  ======  =====  ==================================
