Partition power grid: Metal5 straps and the rails
=================================================

The first grid had one core grid with Metal1 rails, Metal5 straps across the whole core, TopMetal1 straps
and connections Metal1 to Metal5 and Metal5 to TopMetal1. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (7.6800, 154.7600) - (896.6400, 472.7200) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run east to west on this kit, so no via joins them. With the connection changed to
Metal1 to TopMetal1, the error stayed for one net. Moving the Metal5 straps changed which net failed, and
with the straps laid on top of the rails the channels shrank to the spaces between straps. pdngen joins the
rails only through the next layer of the same grid, and Metal5 is that layer.

Fix: the rails and the TopMetal1 straps form the core grid (Metal1 to TopMetal1), and the Metal5 straps form
a second grid of the same domain, joined to TopMetal1. The SRAMs keep their own grid of Metal5 straps over
their Metal4 supply pins. ``check_power_grid -floorplanning`` passes on both nets after the grid, and the
full ``check_power_grid`` passes on the placed partition.

=====================  ==================  ==================
                       before              after
=====================  ==================  ==================
pdngen                 PDN-0179, no grid   grid written
check_power_grid       not reached         VDD and VSS connected
=====================  ==================  ==================

Not checked here: static IR drop, current density and DRC of the grid. Those come with routing.
