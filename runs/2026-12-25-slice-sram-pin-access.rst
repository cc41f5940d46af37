Slice detailed route and SRAM pin access
========================================

Commit 89ba9be with the route stages of this change, slice only.

First route
-----------

The router found no way into 740 SRAM pins and stopped::

  [ERROR DRT-0073] No access point for u_wait_queue.u_wait_ram1.u_macro/rdata_out[0] (fakeregfile_128x64).
  740 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The SRAM pins are on M4 at 0.048 um pitch, with their centres 0.012 um
above a multiple of the pitch from the macro's origin. The floorplan
snapped each SRAM to the 0.27 um row grid, which puts them between the M4
tracks. The stacks now snap to 2.16 um from the die's origin, the least
multiple of both the row height and the M4 pitch.

Second route
------------

Seventeen markers were left after 17 rounds, all on M4 at x = 8.80 to
8.87 um, the pin edge of the mirrored west column::

  Violations left: 10 Metal Spacing on M4, 5 Lef58SpacingEndOfLine on M4, 2 Corner Spacing on M4.
  srcs: net:_05520_ inst:u_row_store.u_row_ram0.u_macro

The unmirrored east column has its pin edge on the 0.036 um grid, and it
was clean. The mirrored column's east edge is now put on the same grid
(x = 0.568 um), and the project's floorplan check takes the pin edge, not
the origin, for a mirrored SRAM.

Third route and ECO
-------------------

Three markers were left at one pin of the east column, where the router
dropped a via onto ``u_row_ram2/rdata_out[2]`` at the macro's edge and
left an M4 patch 24 nm from the SRAM's VDD strip. The router chose it again
in every round. The ECO stage now reads the route's marker report, blocks
M5 over each such pin, routes that net again and removes the blockage.

.. list-table::
   :header-rows: 1

   * - route
     - markers
     - wire (um)
     - setup slow (ps)
     - hold fast (ps)
   * - SRAMs on the row grid
     - stopped (740 pins)
     - n/a
     - n/a
     - n/a
   * - SRAM stacks on 2.16 um
     - 17
     - 99,917
     - n/a
     - n/a
   * - mirrored pin edge on 0.036 um
     - 3
     - 100,309
     - +21.8
     - +6.9
   * - after the ECO
     - 0
     - 100,310
     - +22.5
     - +6.1

The ECO also reports that wires of 29 nets were led into block pins where
they had ended short of half a width inside them. Global route overflow was
1 track on 1 gcell edge before detailed routing.
