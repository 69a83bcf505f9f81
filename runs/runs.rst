..
   ---------------------------------------------------------------------------
   runs.rst  Table of the runs that decided something
   ---------------------------------------------------------------------------

Runs
====

Each run that decided something is listed in the following table, with a
record of its own. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and 25 ps of setup uncertainty. The SRAMs have a typical view only, so
every slack that crosses an SRAM is an estimate. Hold is at the fast corner
before any hold repair. Overflow and DRC counts come with routing, which no
run has reached yet.

=====  ===========  ========  ===================  ========  ==========  ==========  ========  =====  ===========
Run    Commit       Level     Stage reached        WNS (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Cell area
=====  ===========  ========  ===================  ========  ==========  ==========  ========  =====  ===========
R01    92cfc44      engine    detailed placement   6.2       0.0         -16.1       --        --     3,398 um2
R02    7fee703      engine    detailed placement   -2.2      -2.6        -13.0       --        --     3,386 um2
R03    dde448b      top       RTL bench            --        --          --          --        --     --
R04    dde448b      top       RTL mutants          --        --          --          --        --     --
R05    645ba94      top       detailed placement   -33.4     -6,836.4    1.5         --        --     1,217 um2
R06    69eabc2      top       RTL mutants          --        --          --          --        --     --
R07    ff60475      top       RTL mutants          --        --          --          --        --     --
R08    4375144      engine    detailed placement   -11.8     -22.5       -14.3       --        --     3,385 um2
R09    4375144      top       detailed placement   -373.6    -159,892.6  2.7         --        --     1,211 um2
=====  ===========  ========  ===================  ========  ==========  ==========  ========  =====  ===========

The global-placement figures of R01, R02, R05 and R08 are -3.7, -21.1, -34.7
and -37.2 ps of WNS. The top's cell area excludes the eight engines.

* R01_engine_place.rst: first placement, action output path at 6 ps.
* R02_engine_place.rst: stored parity row selected at edge 15.
* R03_top_bench.rst: the testbench on the RTL, all runs passing.
* R04_top_mutants.rst: first mutant draw, 22 of 30 caught.
* R05_top_place.rst: first placement of the top on the engine's abstract.
* R06_top_mutants.rst: second mutant draw with the dense case, 27 of 30 caught.
* R07_top_mutants.rst: third mutant draw, all caught, in the CI run on a fresh clone.
* R08_engine_place.rst: misc select in two steps, engine placed in the CI run.
* R09_top_place.rst: top placed again; the scan_en tree of the flow SDC dominates.
