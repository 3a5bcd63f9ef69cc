# Fill case: the abstract of the small fill block (tests/cases/fill_block.py, 900 x 500 um), whose obstructions leave
# a 20 um margin on the east edge and a 10 um margin on the north edge open to the level above
VERSION 5.8 ;
MACRO fill_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 900 BY 500 ;
  OBS
    LAYER Metal1 ;
     RECT  0 0 880 490 ;
    LAYER Metal2 ;
     RECT  0 0 880 490 ;
    LAYER Metal3 ;
     RECT  0 0 880 490 ;
    LAYER Metal4 ;
     RECT  0 0 880 490 ;
    LAYER Metal5 ;
     RECT  0 0 880 490 ;
    LAYER TopMetal1 ;
     RECT  0 0 880 490 ;
  END
END fill_block
END LIBRARY
