# ============================================================================
# wide_space.drc : TopMetal2 space beside wide lines, with shielding off
# ============================================================================
# The kit's rule TM2.bR (layout rules, TopMetal2): at least TM2_bR of space
# beside a TopMetal2 line wider than TM2_bR_w, over a parallel run of more than
# TM2_bR_cr, outside inductor regions. The values come from the kit's rule
# file (-rd rules=PATH). The wide part of the layer shares its edges with the
# layer itself; with KLayout's default shielding those shared edges hide every
# pair, so the separation here is transparent.
#
# klayout -b -r wide_space.drc -rd input=GDS -rd top_cell=CELL -rd report=LYRDB
#   -rd rules=sg13g2_tech_default.json

require 'json'
rules = JSON.parse(File.read($rules))['drc_rules']
space  = Float(rules.fetch('TM2_bR'))
width  = Float(rules.fetch('TM2_bR_w'))
length = Float(rules.fetch('TM2_bR_cr'))

source($input, $top_cell)
report("TopMetal2 space beside wide lines, shielding off", $report)
deep
threads((ENV['THREADS'] || '4').to_i)

topmetal2 = input(134, 0)
inductor  = input(27, 0)
outside   = topmetal2.not(inductor)
wide      = outside.sized(-width / 2 * 1.um).sized(width / 2 * 1.um)
markers   = topmetal2.sep(wide, space.um, projection_limits((length + 0.001).um, nil), transparent)
markers.output('TM2.bR', "Min. space beside a line wider than #{width} um, over a run of more " \
               "than #{length} um, is #{space} um")
