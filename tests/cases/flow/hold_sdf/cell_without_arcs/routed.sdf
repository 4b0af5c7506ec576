(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clock\$tr_io/O \$gbuf\$alpha_clock/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$alpha_clock/CLKO first/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$alpha_clock/CLKO second/CLK (0:0:0) (0:0:0))
        (INTERCONNECT data_in\$tr_io/O logic/B (589:669:750) (589:669:750))
        (INTERCONNECT first/Q logic/A (121:147:173) (121:147:173))
        (INTERCONNECT logic/F second/DI (98:108:118) (98:108:118))
        (INTERCONNECT second/Q first/M (261:300:340) (261:300:340))
        (INTERCONNECT second/Q data_out\$tr_io/I (782:867:953) (782:867:953))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clock\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data_in\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data_out\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$alpha_clock)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE first)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE logic)
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE second)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
)
