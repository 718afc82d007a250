# Tile spare cells

source [file join [file dirname [info script]] .. common spares.tcl]

# Inverters and buffer
set spare_cluster {
  {INVx2_ASAP7_75t_L 2}
  {BUFx2_ASAP7_75t_L 1}
}

# Simple and compound gates
lappend spare_cluster {NAND2x1_ASAP7_75t_L 2} {NOR2x1_ASAP7_75t_L 2} \
  {AOI22x1_ASAP7_75t_L 1} {OAI22x1_ASAP7_75t_L 1} {XOR2x1_ASAP7_75t_L 1}

# Multiplexer
# The library has no 2:1 multiplexer, so an AO22 with one of the inverters
# on the select serves as one.
lappend spare_cluster {AO22x1_ASAP7_75t_L 1}

# Flip-flops
lappend spare_cluster {DFFHQNx1_ASAP7_75t_L 2}

# Cluster grid
set spare_columns 2
set spare_rows 4

place_spare_cells spare $spare_cluster $spare_columns $spare_rows
