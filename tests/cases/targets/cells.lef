VERSION 5.8 ;

MACRO logic_30
  CLASS CORE ;
  SIZE 30 BY 10 ;
END logic_30

MACRO logic_6
  CLASS CORE ;
  SIZE 0.6 BY 10 ;
END logic_6

MACRO memory
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
END memory

MACRO fill_1
  CLASS CORE SPACER ;
  SIZE 1 BY 10 ;
END fill_1

END LIBRARY
