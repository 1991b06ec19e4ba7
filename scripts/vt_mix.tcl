set slvt_limit 32.0

if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  error "no layout given: set CHECK_DB"
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

# threshold voltage by master name
# Taps, fill and decap cells carry no logic and are left out of the count.
set flavors {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    error "[$inst getName] ([$master getName]) has no threshold voltage in its name"
  }
  dict incr flavors $flavor
  incr total
}
if {$total == 0} {
  error "the layout holds no standard cells"
}

set names {R RVT L LVT SL SLVT}
puts "standard cells $total"
foreach flavor [lsort [dict keys $flavors]] {
  set name [expr {[dict exists $names $flavor] ? [dict get $names $flavor] : $flavor}]
  puts [format "%-5s %6d %6.2f%%" $name [dict get $flavors $flavor] [expr {100.0 * [dict get $flavors $flavor] / $total}]]
}
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $slvt_limit} {
  puts [format "slvt share %.2f%% is above %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "slvt share %.2f%% is within %.0f%%" $share $slvt_limit]
