# Clock tree and routing settings of the square that differ from the 2:1
# block's
