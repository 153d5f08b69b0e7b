# ============================================================================
# move_select.tcl : one scan select moved onto a logic net
# ============================================================================
#
# Usage: DEF=in.def BAD_DEF=out.def LEF_FILES="..." openroad -exit -no_init move_select.tcl

foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF)
set block [ord::get_db_block]

# A net driven by a two-input NAND
set logic_net ""
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *__nand2_* [[[$iterm getInst] getMaster] getName]]} {
      set logic_net $net
      break
    }
  }
  if {$logic_net ne ""} break
}
if {$logic_net eq ""} { error "move_select: no NAND2 in the layout" }

# The first scan register's select goes onto it
foreach inst [$block getInsts] {
  set select [$inst findITerm SCE]
  if {$select ne "NULL" && [string match *__sdfxtp_* [[$inst getMaster] getName]]} break
}
$select disconnect
$select connect $logic_net
puts "move_select: [$inst getName]/SCE on [$logic_net getName]"
write_def $::env(BAD_DEF)
