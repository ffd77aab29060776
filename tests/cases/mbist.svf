! ============================================================================
! mbist.svf
! TAP check and March C- run of every macro
! ============================================================================
! clk runs at 100 MHz and rst_n is high throughout. TCK runs at 20 MHz.
! Hexadecimal fields give the first bit shifted in or out as bit 0.

! TAP reset, which selects IDCODE
TRST ON;
TRST OFF;
STATE RESET;
STATE IDLE;
ENDIR IDLE;
ENDDR IDLE;

! IDCODE, with eight bits of TDI behind it
SDR 40 TDI (000000003C) TDO (3C15CE0001) MASK (FFFFFFFFFF);

! BYPASS and an unused code, each one bit long
SIR 4 TDI (F) TDO (1) MASK (F);
SDR 9 TDI (0A5) TDO (14A) MASK (1FF);
SIR 4 TDI (5) TDO (1) MASK (F);
SDR 9 TDI (0A5) TDO (14A) MASK (1FF);

! Five TMS cycles high select IDCODE again
STATE RESET;
STATE IDLE;
SDR 32 TDI (00000000) TDO (15CE0001) MASK (FFFFFFFF);

! MBIST instruction (0011), and its 24-bit register, all zero after reset
SIR 4 TDI (3) TDO (1) MASK (F);
SDR 32 TDI (000000A5) TDO (A5000000) MASK (FFFFFFFF);

! Start, wait and read the result
SDR 24 TDI (000001) TDO (000000) MASK (FFFFFF);
RUNTEST 2400 TCK;
SDR 24 TDI (000001) TDO (000003) MASK (FFFFFF);

! Start 0 ends the run and clears done and the flags
SDR 24 TDI (000000) TDO (000003) MASK (FFFFFF);
RUNTEST 4 TCK;
SDR 24 TDI (000000) TDO (000000) MASK (FFFFFF);
