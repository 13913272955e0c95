# the first copy of a register clock gate takes scan_en as its enable
/u_icg_1 .*\.ENA(/{
  s/\.ENA([^()]*)/.ENA(scan_en)/
  :rest
  n
  b rest
}
