# Scan settings

set SCAN_CHAINS 16
set SCAN_BALANCE 0.10

# Each branch's tour is shortened by 2-opt moves up to this many flops long,
# in at most this many passes
set SCAN_TOUR_WINDOW 40
set SCAN_TOUR_PASSES 3

# Plain flop, scan flop of the same drive; both store the complement on QN
set SCAN_SWAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Kept out of the chains: the reset synchronizers' flops
set SCAN_EXCLUDE {u_rst_*}

# First stage of a synchronizer (frm_sync), which no chain may end on
set SCAN_SYNC_FIRST_STAGE {\.meta(\[\d+\])?(\$|$)}

set SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R
set SCAN_PORT_BUFFER BUFx2_ASAP7_75t_R
