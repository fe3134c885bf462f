# The tree stage's database as DEF without the supply wiring, for the H-tree's picture
read_db $::env(IN_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $::env(DEF_OUT)
