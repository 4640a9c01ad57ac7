# the tag macro turned by 90 degrees, which the floorplan never allows
# expect: is placed R90
set inst [[ord::get_db_block] findInst u_context_tags/u_tag_ram/u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R90
