VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sjp_partition
  FOREIGN sjp_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 138 BY 175 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.8 87.504 138 87.528 ;
    END
  END clk
  PIN col_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 55.296 138 55.32 ;
    END
  END col_valid
  PIN ready_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 28.224 138 28.248 ;
    END
  END ready_out
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 41.664 138 41.688 ;
    END
  END res_valid
  PIN reset_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 38.976 138 39 ;
    END
  END reset_in
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 22.752 138 22.776 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 39.072 138 39.096 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 57.888 138 57.912 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 25.536 138 25.56 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 60.576 138 60.6 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 47.136 138 47.16 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 49.824 138 49.848 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 52.512 138 52.536 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.916 33.6 138 33.624 ;
    END
  END scan_out[3]
  OBS
    LAYER LVTN ;
     RECT  109.998 19.98 110.376 20.115 ;
     RECT  109.998 22.68 111.348 22.815 ;
     RECT  109.998 25.38 111.348 25.515 ;
     RECT  109.998 28.08 110.16 28.215 ;
     RECT  109.998 30.78 111.348 30.915 ;
     RECT  109.998 33.48 111.348 33.615 ;
     RECT  109.998 36.18 110.16 36.315 ;
     RECT  109.998 38.88 111.348 39.015 ;
     RECT  109.998 41.58 110.16 41.715 ;
     RECT  109.998 44.28 111.348 44.415 ;
     RECT  109.998 46.98 110.376 47.115 ;
     RECT  109.998 49.68 110.376 49.815 ;
     RECT  109.998 52.38 110.376 52.515 ;
     RECT  109.998 55.08 110.97 55.215 ;
     RECT  109.998 57.78 111.348 57.915 ;
     RECT  109.998 60.48 111.348 60.615 ;
    LAYER LVTP ;
     RECT  109.998 20.115 110.376 20.25 ;
     RECT  109.998 22.815 111.348 22.95 ;
     RECT  109.998 25.515 111.348 25.65 ;
     RECT  109.998 28.215 110.16 28.35 ;
     RECT  109.998 30.915 111.348 31.05 ;
     RECT  109.998 33.615 111.348 33.75 ;
     RECT  109.998 36.315 110.16 36.45 ;
     RECT  109.998 39.015 111.348 39.15 ;
     RECT  109.998 41.715 110.16 41.85 ;
     RECT  109.998 44.415 111.348 44.55 ;
     RECT  109.998 47.115 110.376 47.25 ;
     RECT  109.998 49.815 110.376 49.95 ;
     RECT  109.998 52.515 110.376 52.65 ;
     RECT  109.998 55.215 110.97 55.35 ;
     RECT  109.998 57.915 111.348 58.05 ;
     RECT  109.998 60.615 111.348 60.75 ;
    LAYER M1 ;
     RECT  109.998 19.971 110.376 20.259 ;
     RECT  109.998 22.671 111.348 22.959 ;
     RECT  109.998 25.371 111.348 25.659 ;
     RECT  109.998 28.071 110.16 28.359 ;
     RECT  109.998 30.771 111.348 31.059 ;
     RECT  109.998 33.471 111.348 33.759 ;
     RECT  109.998 36.171 110.16 36.459 ;
     RECT  109.998 38.871 111.348 39.159 ;
     RECT  109.998 41.571 110.16 41.859 ;
     RECT  109.998 44.271 111.348 44.559 ;
     RECT  109.998 46.971 110.376 47.259 ;
     RECT  109.998 49.671 110.376 49.959 ;
     RECT  109.998 52.371 110.376 52.659 ;
     RECT  109.998 55.071 110.97 55.359 ;
     RECT  109.998 57.771 111.348 58.059 ;
     RECT  109.998 60.471 111.348 60.759 ;
     RECT  2 2.16 18.72 86.16 ;
     RECT  32.72 2.16 49.44 86.16 ;
     RECT  51.44 2.16 68.16 86.16 ;
     RECT  82.16 2.16 98.88 86.16 ;
     RECT  2 88.02 18.72 172.02 ;
     RECT  32.72 88.02 49.44 172.02 ;
     RECT  51.44 88.02 68.16 172.02 ;
     RECT  82.16 88.02 98.88 172.02 ;
    LAYER M2 ;
     RECT  2 2.16 18.72 86.16 ;
     RECT  2 88.02 18.72 172.02 ;
     RECT  32.72 2.16 49.44 86.16 ;
     RECT  32.72 88.02 49.44 172.02 ;
     RECT  51.44 2.16 68.16 86.16 ;
     RECT  51.44 88.02 68.16 172.02 ;
     RECT  82.16 2.16 98.88 86.16 ;
     RECT  82.16 88.02 98.88 172.02 ;
     RECT  110.014 22.824 110.173 22.842 ;
     RECT  110.014 25.524 110.173 25.542 ;
     RECT  110.014 30.924 110.173 30.942 ;
     RECT  110.014 33.624 110.173 33.642 ;
     RECT  110.014 39.024 110.173 39.042 ;
     RECT  110.014 44.424 110.173 44.442 ;
     RECT  110.014 57.924 110.173 57.942 ;
     RECT  110.014 60.624 110.173 60.642 ;
     RECT  110.173 22.824 110.209 22.878 ;
     RECT  110.173 25.524 110.209 25.578 ;
     RECT  110.173 30.924 110.209 30.978 ;
     RECT  110.173 33.624 110.209 33.678 ;
     RECT  110.173 39.024 110.209 39.078 ;
     RECT  110.173 44.424 110.209 44.478 ;
     RECT  110.173 57.924 110.209 57.978 ;
     RECT  110.173 60.624 110.209 60.678 ;
     RECT  110.227 55.224 110.294 55.242 ;
     RECT  110.294 55.224 110.58 55.278 ;
     RECT  110.58 55.224 110.633 55.242 ;
     RECT  110.209 22.716 110.741 22.878 ;
     RECT  110.209 25.416 110.741 25.578 ;
     RECT  110.209 30.816 110.741 30.978 ;
     RECT  110.209 33.516 110.741 33.678 ;
     RECT  110.209 38.916 110.741 39.078 ;
     RECT  110.209 44.316 110.741 44.478 ;
     RECT  110.209 57.816 110.741 57.978 ;
     RECT  110.209 60.516 110.741 60.678 ;
     RECT  110.741 22.716 111.227 22.842 ;
     RECT  110.741 25.416 111.227 25.542 ;
     RECT  110.741 30.816 111.227 30.942 ;
     RECT  110.741 33.516 111.227 33.642 ;
     RECT  110.741 38.916 111.227 39.042 ;
     RECT  110.741 44.316 111.227 44.442 ;
     RECT  110.741 57.816 111.227 57.942 ;
     RECT  110.741 60.516 111.227 60.642 ;
     RECT  111.227 22.824 111.281 22.842 ;
     RECT  111.227 25.524 111.281 25.542 ;
     RECT  111.227 30.924 111.281 30.942 ;
     RECT  111.227 33.624 111.281 33.642 ;
     RECT  111.227 39.024 111.281 39.042 ;
     RECT  111.227 44.424 111.281 44.442 ;
     RECT  111.227 57.924 111.281 57.942 ;
     RECT  111.227 60.624 111.281 60.642 ;
    LAYER M3 ;
     RECT  2 2.16 18.72 86.16 ;
     RECT  32.72 2.16 49.44 86.16 ;
     RECT  51.44 2.16 68.16 86.16 ;
     RECT  82.16 2.16 98.88 86.16 ;
     RECT  2 88.02 18.72 172.02 ;
     RECT  32.72 88.02 49.44 172.02 ;
     RECT  51.44 88.02 68.16 172.02 ;
     RECT  82.16 88.02 98.88 172.02 ;
    LAYER M4 ;
     RECT  2 2.16 18.72 86.16 ;
     RECT  2 88.02 18.72 172.02 ;
     RECT  32.72 2.16 49.44 86.16 ;
     RECT  32.72 88.02 49.44 172.02 ;
     RECT  51.44 2.16 68.16 86.16 ;
     RECT  51.44 88.02 68.16 172.02 ;
     RECT  82.16 2.16 98.88 86.16 ;
     RECT  82.16 88.02 98.88 172.02 ;
  END
END sjp_partition
END LIBRARY
