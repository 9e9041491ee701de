====
Runs
====

Each row is one run of the flow from a clean build of the named commit, on 8
threads. Setup figures are at SS with 5% derates and uncertainty; before the
clock tree the clocks are ideal, and hold, overflow and DRC are not measured
yet (shown as a dash). Area is the placed design area that the placer reports,
macros included; for the top it includes the partitions as blocks.

=========================  ==========  =========  ===============  ==========  ==========  ======  ========  =====  ==========
Run                        Level       Commit     Stage reached    WNS (ps)    TNS (ps)    Hold    Overflow  DRC    Area (um2)
=========================  ==========  =========  ===============  ==========  ==========  ======  ========  =====  ==========
slice-first-written        bpr_slice   836965a    detail place     -2.5        -2.5        \-      \-        \-     4,454
slice-restructured         bpr_slice   7bdb608    detail place     -99.6       -977.4      \-      \-        \-     4,269
lease-n20                  bpr_lease   4fefbf0    detail place     -94.6       -87,756.8   \-      \-        \-     5,846
lease-r2                   bpr_lease   8c9d59e    detail place     +78.1       0           \-      \-        \-     5,948
slice-r2                   bpr_slice   da1a477    detail place     +22.6       0           \-      \-        \-     4,398
slice-final                bpr_slice   abbc0fc    final (routed)   +22.1       0           +5.1    0 (1)     0      4,454
lease-final                bpr_lease   f90cfd0    final (routed)   +22.4       0           +5.1    0 (1)     0      6,003
top-final                  bpr_top     f90cfd0    final (routed)   +110.7      0           +4.1    0         0      44,455
slice-eco                  bpr_slice   8745182    ECO (routed)     +51.0       0           +7.5    0 (1)     0      4,473
lease-final (rebuilt)      bpr_lease   8745182    final (routed)   +22.4       0           +5.1    0 (1)     0      6,003
top-m2                     bpr_top     926ec6c    final (routed)   +96.1       0           +4.6    0         0      44,621
top-eco                    bpr_top     b2bd730    ECO (routed)     +96.1       0           +15.0   0         0      44,635
lease-revoke-pacing        bpr_lease   e861adf    final (routed)   +16.7       0           +5.1    0 (1)     0      6,026
top-noise-cures            bpr_top     bb9a0dc    final (routed)   +108.7      0           +14.5   0         0      44,495
slice-b-eco                bpr_slice   1d0ec38    ECO (routed)     +56.0       0           +7.5    0 (1)     0      4,479
                           (B)
top-b                      bpr_top     7ad57ca    final (routed)   +111.6      0           +14.5   0         0      44,495
                           (B)
release-slice              bpr_slice   5d45f1b    final (routed)   +51.0       0           +7.5    0 (1)     0      4,473
release-lease              bpr_lease   5d45f1b    final (routed)   +16.7       0           +5.1    0 (1)     0      6,026
release-top                bpr_top     5d45f1b    final (routed)   +111.5      0           +14.5   0         0      44,362
release-slice-b            bpr_slice   5d45f1b    ECO (routed)     +56.0       0           +7.5    0 (1)     0      4,479
                           (B)
release-top-b              bpr_top     5d45f1b    final (routed)   +111.6      0           +14.5   0         0      44,362
                           (B)
slice-1.1-pins-moved       bpr_slice   ecf11ae    final (routed)   +55.3       0           +7.5    0 (1)     0      \- (2)
release-1.1-slice          bpr_slice   c7f2dc8    final (routed)   +52.9       0           +7.2    0 (1)     0      4,459
release-1.1-lease          bpr_lease   c7f2dc8    final (routed)   +16.7       0           +5.1    0 (1)     0      6,026
release-1.1-top            bpr_top     c7f2dc8    final (routed)   +124.4      0           +10.4   0         0      44,153
release-1.1-slice-b        bpr_slice   c7f2dc8    ECO (routed)     +52.8       0           +7.2    0 (1)     0      4,464
                           (B)
release-1.1-top-b          bpr_top     c7f2dc8    final (routed)   +124.4      0           +10.4   0         0      44,153
                           (B)
release-1.2-slice (3)      bpr_slice   89a07a2    final (routed)   +52.0       0           +11.0   0 (1)     0      4,486
release-1.2-lease (3)      bpr_lease   89a07a2    final (routed)   +25.6       0           +5.2    0 (1)     0      6,050
release-1.2-slice-b (3)    bpr_slice   89a07a2    ECO (routed)     +51.1       0           +11.3   0 (1)     0      4,490
                           (B)
release-1.2-lease (3)      bpr_lease   f155a6a    final (routed)   +33.2       0           +6.1    0 (1)     0      6,058
lease-reclaim-count (3)    bpr_lease   dddff26    final (routed)   +17.6       0           \-      0 (1)     0      \- (4)
release-1.4-lease (3)      bpr_lease   96b6635    final (routed)   +35.2       0           +6.0    0 (1)     0      6,111
=========================  ==========  =========  ===============  ==========  ==========  ======  ========  =====  ==========

(1) No global route edge is over the real track capacity; counted against the
0.25 reserve that the router keeps per layer, the slice is 1,710 tracks over and
the lease partition 1,022. Routed setup and hold are the flow's own figures
with extracted parasitics (setup at SS, hold at FF); the top's are timed with
the partitions' routed timing views.
(2) The database was rebuilt before its area was read; the row is kept for
the pin move that it showed.
(3) From release 1.2 the flow closes every level at 1.0 GHz, so these rows are
setup at 1.000 ns with 30 ps of uncertainty; the sign-off figures at both
grades are in the Release 1.2 record. The top's flow figures were not read
for this table.
(4) Setup before the ECO stage that ed39069 added; with it the same layout read
+30.6 ps. The hold at FF and the area were not read before the database was
rebuilt.

Whole sign-off runs, one at a time, on the routed databases:

=========================  =========  ==================================  ======================================
Level                      Commit     Verdict                             Failed checks
=========================  =========  ==================================  ======================================
bpr_lease (first)          abbc0fc    SIGNOFF FAIL, 25 passed             structure, ir (0.58%), record
bpr_slice                  07b0f76    SIGNOFF FAIL, 27 passed             structure, record
bpr_top                    69b8475    SIGNOFF FAIL, 26 passed             crossings, ir (no feed point on a
                                                                          strap), levels
bpr_lease (second)         f90cfd0    SIGNOFF FAIL, 23 passed             grid, macros, lvs, ir (SRAMs cut off
                                                                          by their own straps)
bpr_slice (recorded)       f90cfd0    SIGNOFF PASS, 28 passed
bpr_lease (recorded)       f90cfd0    SIGNOFF PASS, 27 passed
bpr_top (recorded)         f90cfd0    SIGNOFF PASS, 29 passed
bpr_slice (ECO)            8745182    SIGNOFF FAIL, 28 passed             record (setup slack moved by the
                                                                          ECO stage)
bpr_lease                  8745182    SIGNOFF PASS, 28 passed
bpr_top                    8745182    SIGNOFF FAIL, 28 passed             drc (V0.M1.AUX.3), levels
bpr_top (recorded)         926ec6c    SIGNOFF FAIL, 28 passed             levels (the slice's earlier report)
bpr_slice (clean)          5ee2ec1    SIGNOFF PASS, 28 passed
bpr_lease (clean)          5ee2ec1    SIGNOFF PASS, 27 passed
bpr_top (clean)            5ee2ec1    SIGNOFF PASS, 29 passed             (flat timing, own check: -2.2 ps
                                                                          hold in shift mode at FF)
bpr_slice (clean)          b2bd730    SIGNOFF PASS, 28 passed
bpr_lease (clean)          b2bd730    SIGNOFF PASS, 27 passed
bpr_top (clean)            b2bd730    SIGNOFF PASS, 29 passed
bpr_slice (release)        5d45f1b    SIGNOFF PASS, 28 passed             (figures recorded)
bpr_lease (release)        5d45f1b    SIGNOFF PASS, 28 passed             (figures recorded)
bpr_top (release)          5d45f1b    SIGNOFF PASS, 29 passed             (figures recorded)
bpr_slice_b (release)      5d45f1b    SIGNOFF PASS, 29 passed             (figures recorded)
bpr_top_b (release)        5d45f1b    SIGNOFF PASS, 30 passed             (figures recorded)
bpr_top (trial)            22ac1d5+   SIGNOFF FAIL, 28 passed             levels (partitions judged in other
                                                                          folders), record (1.0's figures)
bpr_slice (trial)          22ac1d5+   SIGNOFF FAIL, 28 passed             record (1.0's figures)
bpr_lease (trial)          22ac1d5+   SIGNOFF FAIL, 28 passed             record (1.0's figures)
bpr_slice_b (trial)        22ac1d5+   SIGNOFF FAIL, 29 passed             record (1.0's figures)
bpr_top_b (trial)          22ac1d5+   SIGNOFF FAIL, 26 passed             equiv (a stale synthesized netlist),
                                                                          power and ir (slice report in another
                                                                          folder), levels, record
all five (release, first)  360a9c5    SIGNOFF PASS on each                own flat timing check failed (fillers)
all five (release)         c7f2dc8    SIGNOFF PASS on each; own checks
                                      pass
all five (--release)       c7f2dc8    SIGNOFF PASS on each (29, 29, 30,
                                      30, 31 passed)
900 MHz five (release,     c758623    bpr_slice, bpr_lease, bpr_top       bpr_slice_ghz: bench (lease case),
first)                                SIGNOFF PASS; stopped at            coverage, mutants, gatesim
                                      bpr_lease_ghz
all ten (release)          89a07a2    900 MHz: SIGNOFF PASS on each;      1.0 GHz: open in the bench's pending
                                      1.0 GHz: SIGNOFF OPEN on each;      list (lease case, coverage, mutants,
                                      own checks pass                     gatesim; levels at the tops)
900 MHz five (--release)   89a07a2    SIGNOFF PASS on each (29, 29, 30,
                                      30, 31 passed)
all ten (release, own       6400328    900 MHz: SIGNOFF PASS on each;      own flat timing check: -3.6 ps hold
checks failed)                        1.0 GHz: SIGNOFF OPEN on each       at FF into the slices' admission
                                                                          inputs (21 of 23 steps)
all ten (release)          f155a6a    900 MHz: SIGNOFF PASS on each;      1.0 GHz: open in the bench's pending
                                      1.0 GHz: SIGNOFF OPEN on each;      list (lease case, coverage, mutants,
                                      own checks pass (23 of 23 steps)    gatesim; levels at the tops)
900 MHz five (--release)   f155a6a    SIGNOFF PASS on each (29, 29, 30,
                                      30, 31 passed)
all ten (release)          0039830    SIGNOFF PASS on each (28, 28, 29,
                                      28, 28, 29, 29, 30, 29, 30
                                      passed); own checks pass (23 of
                                      23 steps)
=========================  =========  ==================================  ======================================

The trial runs (22ac1d5+) judged the layout built from commit 22ac1d5 with the
working tree's testbench as it was being extended, before the release run.
The own check that failed on 6400328 was later found to have chosen its
reference register before reading the parasitics; mended (commit d6f0e7b), it
passes that build (the Release 1.2 record).

The records of the runs that decided something:

* Admission loop record (in ``doc/``): ``slice-first-written``,
  ``slice-restructured`` and ``slice-r2``.
* Lease partition, placed timing at 20 pools: ``lease-n20`` and ``lease-r2``.
* First whole sign-off runs: the first whole runs of the three levels.
* Flat timing across the hierarchy: the flat-timing miss and the ECO stage
  (``slice-eco``).
* Second whole sign-off runs: the top's DRC marker and the move of its
  signals to M2 to M7 (``top-m2``), and the whole pass from a clean checkout.
* Top ports and repair buffers: the port budgets' reference read before the
  wires, and the repairs' edge rule over the partitions (``top-noise-cures``).
  The lease partition's revoke pacing (``lease-revoke-pacing``) is recorded in
  the specification's section Revoke pacing and the review table (S7).
* Stepping-B ECO on the slice: the failed first patch form and the ECO
  (``slice-b-eco``, ``top-b``).
* Release 1.0: the clean run of both revisions (``release-*``) and the release
  bars.
* Reclaimed RETURN and held ring messages: the bench figures of S10 to S12
  before and after their fixes.
* Release 1.1: the pin move (``slice-1.1-pins-moved``), the failed first
  release run, the clean run (``release-1.1-*``), the boundary comparison with
  release 1.0 and the release bars.
* The 1.0 GHz grade: release 1.1's paths at 1.0 GHz by class, the tried
  decision-unit step, the IR runs and the stacked drop.
* Release 1.2: the earlier attempts, the clean run of ten configurations
  (``release-1.2-*``), the boundary comparison with release 1.1 and the
  release bars.
* The lease case and the core period: the bench's lease case at seven core
  periods on both revisions, before and after its fix.
* The top flow's hold offset: why it was there, its cost, and the trial
  layout without it.
* Static IR drop of the slice: the drop maps of releases 1.1 and 1.2, the
  completed rail stacks and their cost in repair.
* Release 1.3: the clean run of ten configurations, the boundary comparison
  with release 1.1 and the release bars.
* The register port across a core reset, and the reclaim scan: the failing
  bench cases on release 1.3's RTL, the area of the first form of the scan's
  mend (``lease-reclaim-count``) and the trial layout.
* Release 1.4: the clean run of ten configurations (``release-1.4-lease``),
  the boundary comparison with release 1.1 and the release bars.
