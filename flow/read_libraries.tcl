read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
