# ----------------------------------------------------------------------
# check_floorplan_cells.lef
# Cell sizes for the floorplan check's bad case
# ----------------------------------------------------------------------
VERSION 5.7 ;
MACRO DFFHQNx1_ASAP7_75t_R
  SIZE 1.080 BY 0.270 ;
END DFFHQNx1_ASAP7_75t_R
MACRO fakeregfile_128x64
  SIZE 8.360 BY 33.600 ;
END fakeregfile_128x64
END LIBRARY
