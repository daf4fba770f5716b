# the router's tree builder spends skew on data paths unless a limit bounds it. Half the 80 ps
# core target is asked for, leaving the rest to routing, the SRAM clock buffers and corners.
lappend tree_options -max_skew 40
