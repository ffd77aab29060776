! ============================================================================
! scan_entry.svf
! SCAN instruction, which holds test_mode high
! ============================================================================
! rst_n and rrst_n are held low until the sequence ends and stay high from
! then on. TCK runs at 20 MHz and may stop once the sequence ends, and the
! TAP then stays in Run-Test/Idle with SCAN current.
! Hexadecimal fields give the first bit shifted in or out as bit 0.

! TAP reset
TRST ON;
TRST OFF;
STATE RESET;
STATE IDLE;
ENDIR IDLE;
ENDDR IDLE;

! SCAN (0010), with 0001 captured in the IR
SIR 4 TDI (2) TDO (1) MASK (F);
