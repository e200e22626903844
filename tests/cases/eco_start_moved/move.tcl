# Start with one spare cell moved

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Move a spare NAND one site to the east
set spare [$block findInst spare_40_nand]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 480}] $y
$spare setPlacementStatus FIRM

write_db $::env(CASE_OUT)
