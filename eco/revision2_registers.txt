# ============================================================================
# revision2_registers.txt : RTL registers that revision 2 puts on spares
# ============================================================================

# The metal-only ECO gives DROP_UNMATCHED to a spare scan flip-flop, which
# keeps its layout name. The spare stores the bit itself and drives its
# complement on QN, as the synthesized register does.

# register                  instance          output
u_core_regs.drop_unmatched  spare_45_flop_1   QN
