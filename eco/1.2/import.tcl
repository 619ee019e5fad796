set build $::env(BUILD)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/3_spliced.def
write_db $build/3_spliced.odb
