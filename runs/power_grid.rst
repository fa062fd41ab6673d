Bank power grid
===============

The plan has Metal5 straps across the whole bank and TopMetal1 straps carrying its supply pins. The first grid stopped with PDN-0179 when the Metal5 straps crossed the cell rows, and fell back to Metal5 over the SRAMs alone.

Metal5 runs horizontally in this kit, as do the Metal1 rails. A connection from Metal1 to Metal5 places vias only where a strap lies on a rail, so most rails were left with nothing to join. We now feed the rails straight from the upright TopMetal1 straps, and lay Metal5 as pairs of 2.0 um straps every eight rows, each between two rails, since a rail under a strap got no via. The SRAMs' Metal4 supply pins are crossed by Metal5 in a macro grid and joined to TopMetal1. The rows in the gap between the two data macros were removed, because no TopMetal1 strap crosses that gap and their rails could never be fed.

Both supply nets now pass check_power_grid, and the grid builds with no channel warnings. The top's grid (Metal5 and TopMetal1 in the spine and stem, TopMetal2 over the die, joined to the banks' TopMetal1 pins by a macro grid) builds clean too.

Not run yet: static IR drop at either level. The bank's limit is 1.5% of the supply.
