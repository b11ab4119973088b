VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO espanola_dcc
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
  END VDD
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk_core
  PIN lnk_d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END lnk_d[0]
  PIN lnk_d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END lnk_d[1]
  PIN out_d[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_d[0]
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END spi_miso
END espanola_dcc
END LIBRARY
