# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# CHANNEL BLOCKAGES
# The port hold buffers went into the channels between the partitions, nearest
# their pins, and global routing could not carry their wires along the die
# edge. The channels are blocked here, after global placement, and the
# legalizer moves what stands in them.
source $::env(ATC_LEVEL_DIR)/channels.tcl
