# Synthesis has already removed dead logic and kept the facing 3x5 sums and flags that the
# ownership-rule ECO will read. The floorplan's own dead-logic pass would remove them (about
# 300 flip-flops), so every cell is protected until that pass is over.
set_dont_touch [get_cells -hierarchical *]
