# Filler cells ahead of detailed routing

# Fill the rows before the router runs. The decap cells carry M1 obstructions, and placed after
# routing they can break spacing to the wires that reach neighbouring pins.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
puts "Placed filler cells ahead of detailed routing"
