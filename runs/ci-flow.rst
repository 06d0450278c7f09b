ci-flow: flow checks through global placement
=============================================

``make ci-flow`` takes fce_chan from RTL through global placement in
``build/ci`` and then reads the placed database in a fresh OpenROAD session:

* the partition's constraints, with every object query failing on a
  pattern that matches nothing,
* ``check_setup`` and the ends of the unconstrained path group,
* every macro placed, fixed, on the manufacturing grid, inside the core and
  apart from the others,
* every supply pin on a net after ``global_connect``, and
  ``check_power_grid`` on VDD and VSS (fixed instances only, since global
  placement is not legal yet).

Four spoiled inputs from ``tests/cases`` follow, and each must fail its own
check and no other. The placer runs without its timing and routability
modes there, since placement quality is not judged.

From an empty build folder, with ``HOME`` set to an empty directory and
8 threads, the run took 2 minutes 44 seconds (3 minutes 34 seconds while an
8-thread placement of the partition ran beside it)::

  real	2m43.757s
  PASS sdc            fce_chan.sdc
  PASS constrained    check_setup clean, no unconstrained end
  PASS macros         2 macros legal
  PASS supply_pins    all connected
  PASS grid_VDD       check_power_grid clean
  PASS grid_VSS       check_power_grid clean
  PASS rejected unmatched_constraint.sdc: FAIL sdc  ... get_ports: 'rsp_datum*' matches nothing
  PASS rejected unconstrained_output.sdc: FAIL constrained  1 unconstrained ends, first req_valid
  PASS rejected bank_overlap.tcl: FAIL macros  u_bank0/u_macro overlaps u_bank1/u_macro
  PASS rejected sram_supply_open.tcl: FAIL supply_pins  2 unconnected, first u_bank0/u_macro/VDDARRAY! ...

Two findings shaped the checks. ``check_setup`` stayed clean with an output
that had lost its budget, so the unconstrained path group is read too.
OpenSTA lists the clock pins behind every clock gate in that group (3,030
flip-flop CLK pins and both SRAMs' A_CLK), as ends of the gates' enable
paths. Those pins are left to the gating checks of sign-off, and only data
pins and ports count here.

A run with ``HOME`` empty (``HOME=``) passed as well. Not checked here:
legal standard-cell placement (``check_placement`` runs in
``make chan-flow-checks`` on the detailed placement), timing, and the top.
