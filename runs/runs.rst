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
=========================  ==========  =========  ===============  ==========  ==========  ======  ========  =====  ==========

The records of the runs that decided something:

* Admission loop record (in ``doc/``): ``slice-first-written``,
  ``slice-restructured`` and ``slice-r2``.
* ``lease-placed-timing.rst``: ``lease-n20`` and ``lease-r2``.
