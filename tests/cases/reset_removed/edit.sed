# Drop op_ready from the tile's reset branch
/^ *op_ready <= 1'b0;$/d
