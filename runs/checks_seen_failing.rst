Own checks seen failing
=======================

Each check that the project writes was run once on a bad input and
failed, as below. The bad inputs were made in the build folder and are not
committed.

================================ ===================================================== ==========================================
Check                            Bad input                                             Result
================================ ===================================================== ==========================================
``flow/check_floorplan.tcl``     copy of place1's ``3_place.odb`` with ``u_ring2``     exit 1, eight failures: orientation,
                                 turned to R90                                         legality, stack, band, halo, gap, channel
``flow/check_floorplan.tcl``     database with west and east pins moved behind the     exit 1 on pin sides
                                 SRAM stacks
``flow/check_setup.tcl``         SDC naming ``s_axis_tdest*``, which matches nothing   exit 1
``model/check_model.py``         expected file with y0_i of body 0 slot 0 off by one   FAIL with the field, expected and model
                                                                                       value (kept as a standing negative test)
``flow/divider_loop.tcl``        func constraints with a two-cycle setup exception on  exit 1, all 26 remainder bits "not timed
                                 the remainder registers, on the 1.0 release database  as a single cycle" (kept as a fault entry)
================================ ===================================================== ==========================================

The floorplan check on the rotated database was run from the build
folder as::

  FLOORPLAN_ODB=build/flow/results/ihp-sg13g2/hamal_cht/base/2_floorplan.odb \
  PLACED_ODB=<rotated copy of 3_place.odb> \
  openroad -exit -no_init -threads 8 flow/check_floorplan.tcl

The clock, divider loop, views, scan shift, four-state reset and floorplan
checks also have ``[[fault]]`` entries in the sign-off configuration, so
every whole sign-off plants their bad inputs again and expects each check
to fail.
