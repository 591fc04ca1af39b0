History of the implementation
=============================

The RTL, testbench, reference and protocol models were completed first,
and the RTL was frozen at commit 22e12c3. The floorplan spreads four
upright pairs of banks from west to east, alternately on the south and
north edges of the core. Synthesis keeps the RTL's register names
(9b150a1, ``register_names.rst``), placement holds the flush controller's
registers beside the assign stage (c745fa4, ``flush_placement.rst``), and
global routing reroutes five rounds, which left no overflow on e383884
(``route_new_netlist.rst``).

Whole sign-off runs
-------------------

======== ================================================================ ==========================================================
Flow     What changed                                                     Whole sign-off run
======== ================================================================ ==========================================================
d2b8132  one ECO stage that adds cells (useful skew, buffers ahead of     setup -24.5 ps at 163 endpoints, hold -13.2 ps at FF,
         early counter registers, sizing, a port buffer, hold buffers)    15 slew and 19 clock slew misses
         and routes their nets
aed695b  a second ECO round on the first round's routed and extracted     setup -19.4 ps at 8 endpoints, hold -8.1 ps at FF;
         result                                                           slew and clock slew met
c11cadb  a third round that changes threshold voltages only, with clock   setup -4.5 ps at 6 endpoints, hold -0.056 ps at FF
         buffers to LVT as useful skew
9bec7d5  the third round finds launch buffers through the start point's   SIGNOFF OPEN, 27 checks pass, slack open: setup -3.8 ps
         cell and swaps data cells again after the clock swaps            at 4 of 20,228 endpoints, hold met at every corner
======== ================================================================ ==========================================================

``signoff.rst`` keeps each run's verdict and figures, and ``eco.rst`` the
ECO rounds.

Findings along the way
----------------------

- On d2b8132 setup missed worst on the flush controller's ``full_q``
  registers, with the ECO's own timer 27 ps optimistic against the routed
  result. Synthesis is not the lever: the logic alone leaves 158 ps
  (``estimates.rst``).
- Incremental global route in a session that reads a database writes no
  guides. ``eco_route.tcl`` therefore runs a whole global route and keeps
  guides only on nets without wires (``eco.rst``).
- The read data of the four southern banks run east along the south edge
  to the egress read registers in the south-east corner. Five rounds of
  global rerouting clear the overflow there at some cost in setup on the
  detours (``route_new_netlist.rst``). A placement that holds the read
  registers beside their banks, as the plan has it, left 70 overflows after
  two rounds instead of 347, but three times the setup TNS in the match and
  assign stages, and is not committed.
- The first ``make signoff`` of e383884 wrote the ECO stage's database after
  extraction, which drops the router's patches. Sign-off then failed DRC,
  LVS and routing on 19,819 M2 minimum-area and 12,791 corner-spacing
  markers, and that run was stopped. Commit 7a7bf3c extracts in a session
  of its own, and DRC, LVS and routing pass.
- The banks were tried on their side (66b5235). Detailed routing then found
  no access to the banks' pins (``routing.rst``), so they stand upright
  again.
