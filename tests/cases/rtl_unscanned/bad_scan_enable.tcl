# Bad input for scripts/rtl_unscanned/unscan.tcl: the first scan flip-flop's SE pin is moved from
# the scan enable's tree to the flip-flop's own output net. The script must then fail (FLW-0942).
# Environment: BAD_DATABASE (input .odb), BAD_OUTPUT (output .odb).
read_db $::env(BAD_DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set se [$inst findITerm SE]
    $se disconnect
    $se connect [[$inst findITerm QN] getNet]
    utl::info FLW 949 "SE of [$inst getName] moved to its own output"
    break
  }
}
write_db $::env(BAD_OUTPUT)
