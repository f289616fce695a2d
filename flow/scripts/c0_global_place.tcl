# Global placement limits of speed grade C0

# The placer's timing-driven repair buffers for the data transition limit that it
# reads, with no margin, on wires estimated from a half-spread placement. At 85 ps it
# grew the slice by 22%, where 110 ps grew it by 12% and left every class of paths
# with more slack, so this step keeps the released grade's 110 ps. The repair after
# placement and every later one work to the constraints' 85 ps with the slew margin.
set_max_transition 110 [current_design]
