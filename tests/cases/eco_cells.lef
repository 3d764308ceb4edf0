VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO eco_fa_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN eco_fa_1 0 0 ;
  SIZE 4.8 BY 3.78 ;
  SYMMETRY X Y ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2418 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.35 1.05 0.61 2.65 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2418 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 1.31 1.05 1.57 2.65 ;
    END
  END B
  PIN CI
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2418 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 2.27 1.05 2.53 2.65 ;
    END
  END CI
  PIN CO
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 3.23 1.05 3.49 2.65 ;
    END
  END CO
  PIN S
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 4.19 1.05 4.45 2.65 ;
    END
  END S
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 4.8 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER Metal1 ;
        RECT 0 -0.22 4.8 0.22 ;
    END
  END VSS
END eco_fa_1

MACRO eco_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN eco_ram 0 0 ;
  SIZE 28.8 BY 22.68 ;
  SYMMETRY X Y ;
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 4.7 0 4.9 1.2 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 9.5 0 9.7 1.2 ;
    END
  END D
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 14.3 0 14.5 1.2 ;
    END
  END Q
  OBS
    LAYER Metal1 ;
      RECT 0 0 28.8 22.68 ;
    LAYER Metal2 ;
      RECT 0 1.6 28.8 22.68 ;
    LAYER Metal3 ;
      RECT 0 1.6 28.8 22.68 ;
    LAYER Metal4 ;
      RECT 0 1.6 28.8 22.68 ;
  END
END eco_ram

END LIBRARY
