..
   ---------------------------------------------------------------------------
   R34_engine_route_fixes.rst  Engine hold and port-skew fixes after global route
   ---------------------------------------------------------------------------

R34 Engine hold and port-skew fixes after global routing
========================================================

R32 left one scan input 23.2 ps short of hold at FF and the flags table's
word 1 62.1 ps after the mean clock arrival of the engine's registers. Both
stood within bounds on placement parasitics and only the global route showed
them (-26.5 ps of hold after the flow's repair). R34 tried to mend both right
after the global route, so that the detailed router routes the change with
the rest. The trials ran on a copy of R32's folder from the tree stage on,
with uncommitted changes to commit 9ad3999 on 6 threads, beside the top's
detailed routing. None reached detailed routing, and the flow of R32 is
unchanged.

Trial 1, in a hook after global routing
----------------------------------------

The hook read the port registers' leaves again on global-route parasitics
and took the late ones up the tree, as ``clock_leaves.tcl`` does before
global routing, and then gave every endpoint short of hold a buffer. It found
word 1 as the sign-off run did and stopped after the first move:

.. code-block:: text

   Port register leaves: round 1, clk_leaf_62_net8292 68.0 ps late, taken from
     clknet_0_u_flop_tables.u_flags.word\[1\].u_word_gate.gated_clk
   [ERROR EST-0104] inconsistent parasitics state

With the leaf pass left out, the hook's first ``estimate_parasitics
-global_routing`` stopped with the same error, so that no parasitics can be
read again in that hook once the flow has written its reference SDC and
guides.

Trial 2, inside the last incremental route
------------------------------------------

The hold part alone then ran inside the flow's last incremental global route
(after its power recovery, which is off), where the parasitics are still
live. It selected only the endpoint below 0 ps, the scan input of R32, and
gave it two hold buffers. Each ``insert_buffer`` there routes the dirty nets
at once, and the router's maze stage ran for over ten minutes on the first
insertion (a stack taken at the time):

.. code-block:: text

   grt::FastRouteCore::getOverflow2Dmaze
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   est::IncrementalParasiticsGuard::~IncrementalParasiticsGuard
   rsz::insert_buffer_before_load_cmd

The run was stopped so that the top's detailed routing had the cores. A first
attempt at this trial took every endpoint within 3 ps of its margin and would
have added hundreds of buffers the same way.

Result
------

Neither miss of R32 was mended. A fix at this point must make all its
changes inside one incremental route, or be made on the routed database as
an ECO that routes the changed nets alone, as the policy revision's ECO
does. The port-register leaf must be read on routed or global-route
parasitics, since placement parasitics put it within bounds.

A third trial limited the moves up the tree, in the clock stage and before
global routing, to nets whose driver lies within ``CLOCK_LEAF_REACH`` (35 um)
of the moved cell. The clock stage made the same moves and reached the same
figures (-1.13 ps setup, 2,082 hold buffers), since word 1's clock gate lies
within that reach of the delay-chain buffer it was moved to, and the trial was
stopped there. The distance to the driver is therefore not what made word 1
late at sign-off, and its cause was not traced further.
