# Release 1.1's GDS with the dates of its BGNLIB and BGNSTR records left out (eco/flow/gds_digest.py),
# from run record-15, whose final database and netlist have record-14's md5 sums
6dc09d35b8d74f7a4c138c2674fd9fde  build/eco1/flow/final/binner.gds
