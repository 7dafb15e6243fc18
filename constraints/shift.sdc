# the drive and load that the chip gives the ports; the hand-off views leave them out
source constraints/boundary.sdc
source constraints/shift_view.sdc
