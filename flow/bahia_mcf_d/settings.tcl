# Settings of derivative D, read ahead of the common ones in flow/bahia_mcf/config.tcl

# Floorplan
# Three spines whose row-to-row steps are whole M8 rail pitches (3.24 um),
# chosen so that every lane row's middle lies under a row of bump pads at
# the 35 um pitch, within 7.44 um of a pad's centre. With half spines of
# 28.08 um and a centre spine of 31.32 um the middle of lanes 4 and 5 lay
# 16.6 um from the nearest pad row, and the drop there read 2.68% on VDD.
env_default SOUTH_SPINE 21.60
env_default CENTRE_SPINE 34.56
env_default NORTH_SPINE 34.56
env_default DIE_MAX_WIDTH 290.0
env_default DIE_MAX_AREA 138000.0

# Scan ports are at the south edge of a 500 um die
env_default SCAN_END south

# Clock tree and repair
# The trunk climbs 250 um to the centre spine before the tree spreads, so
# with the RVT buffers of revisions A to C the first tree took 837 ps at SS
# (C 668 ps), and the 5% derates on it cost every port path about 85 ps of
# window. The tree is built from LVT buffers. Port register leaves that the
# routed clock leaves early are delayed again on the first global routes:
# the first layout's port registers in the south half led the mean by 15 to
# 40 ps there, against 18 ps on the placement estimate.
env_default CTS_BUF_LIST {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
env_default BIT_ZERO_MARGIN 0
env_default PORT_CLOCK_MIN_LEAD 15
env_default PORT_CLOCK_ROUTED_LEAD 10

# Bumps fill the outline, rows slid over the lane middles
env_default BUMP_FILL 1
env_default BUMP_ALIGN_LANES 1

# Clock leaves on the routed database (ps at TT): drivers of leaves over
# ECO_RESIZE_SLEW are sized up and routed again, and those still over
# ECO_CLOCK_SLEW, 5 ps inside the sign-off's 60 ps, take a faster flavour
# (7_eco_select.tcl)
env_default ECO_RESIZE_SLEW 50
env_default ECO_CLOCK_SLEW 55

# Input hold against the lanes' registers
# The project's flat timing counts port budgets from the mean over every
# register, the lanes' included. D's LVT tree and the lanes' own RVT trees
# scale apart between the corners: behind the tree the lanes' registers come
# -9 to +5 ps before the top's mean at SS and 13 to 18 ps before it at FF.
# At FF the flat reference then came 9.2 ps before the top's own, and the
# capture bus, board link and sample inputs missed hold there by up to
# 1.6 ps (2.05 ps in shift mode). A delay cell at a lane's clock pin moves
# both corners alike, so closing the gap at FF would put the lanes, and the
# flat reference with them, 10 ps or more after the top at SS, which costs
# the inputs' setup there as a hold buffer does. The inputs get more hold
# instead, behind the tree (C's constraints, which D's read, take it). With
# 12 ps and RVT hold buffers flat and shift timing still missed at FF by up
# to 1.29 ps on the board-link inputs, whose setup at SS was D's worst. LVT
# hold buffers give the same hold for about 8% less setup, and with them
# 16 ps left both checks +6.5 ps at FF (run record c_hold_1).
env_default INPUT_HOLD_RESERVE 16
env_default HOLD_REPAIR_DONT_USE {BUF*_ASAP7_75t_R}
# With the reserve, setup repair on the global routes took out the port
# buffers of four capture bus inputs, which the sign-off's electrical check
# then failed (the clean run of commit 9bde978). D keeps them through setup
# repair, which may still size them.
env_default KEEP_PORT_BUFFERS 1

# Global route
# Hold repair on the global routes pads the reserved inputs and leaves their
# setup about 30 ps short, which the repair on extracted wires behind the
# detailed route takes back, so D starts the detailed route from -40 ps.
env_default ROUTE_SETUP_LIMIT -40
