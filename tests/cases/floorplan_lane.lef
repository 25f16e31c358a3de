# ============================================================================
# floorplan_lane.lef : outline of the lane partition for the floorplan case
# ============================================================================
# Written by hand with the outline of the placed lane. Pins are left out.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nts_lane
  CLASS BLOCK ;
  SIZE 130.464 BY 88.56 ;
END nts_lane

END LIBRARY
