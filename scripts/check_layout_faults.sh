#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
level=$1
clean=${2:-build/$level/final.odb}
work=build/checks/layout_faults/$level
mkdir -p "$work"
[ -f "$clean" ] || { echo "FAIL no database $clean"; echo "check_layout_faults $level: 0 passed, 1 failed"; exit 1; }

# FAULTS
# A fault, then the item that must pass on the clean database and fail on
# the damaged copy.
faults=(
  "slvt_cap|SLVT .* by count"
  "slvt_area|SLVT .* by area"
  "slvt_flop|no SLVT flop or clock gate"
  "slvt_clock|no SLVT cell among"
  "chain_cut|each chain runs"
  "chain_long|chains of .* flops, at most"
  "chain_clock|each chain on one clock"
  "macro_flip|(is MY|is R0|faces the pin strip|faces its key store)"
  "pin_side|pins on their sides"
  "scan_leak|scan_in ports reach only SI pins"
  "enable_stray|SE is driven from scan_en"
)
if [ "$level" = cls_top ]; then
  faults+=("m7_reserved|no signal wire or via on a reserved M7 track" "channel|channel u_bank2-u_bank0"
    "clock_across|no clock net has pins in both channels")
else
  faults+=("high_layer|no signal wire above M6")
fi

cat > "$work/plant.tcl" <<'EOF'
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc first_scan_flop {block} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}

# One signal net loses its routing and gets a single M7 segment with a via
# down to M6 at (x, y) in um.
proc move_wire {block x y} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set chosen NULL
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set chosen $net
    if {[$net getWire] ne "NULL"} break
  }
  if {[$chosen getWire] ne "NULL"} {
    odb::dbWire_destroy [$chosen getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $chosen]
  $encoder newPath [$tech findLayer M7] ROUTED
  $encoder addPoint [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $encoder addPoint [expr {round($x * $dbu)}] [expr {round(($y + 2.0) * $dbu)}]
  $encoder addTechVia [$tech findVia VIA67]
  $encoder end
  puts "[$chosen getName] moved to M7 at x $x um"
}

switch $::env(FAULT) {
  slvt_cap {
    set cells 0
    set slvt 0
    set candidates {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      } elseif {![regexp {^(DFF|SDF|ICG)} $name] && ![$inst isDoNotTouch] && [slvt_twin $inst] ne "NULL"} {
        lappend candidates $inst
      }
    }
    set need [expr {int(ceil(0.36 * $cells)) - $slvt}]
    foreach inst [lrange $candidates 0 [expr {$need - 1}]] {
      $inst swapMaster [slvt_twin $inst]
    }
    puts "$need of $cells cells swapped to SLVT"
  }
  slvt_area {
    # The largest cells first, until SLVT holds 36% of the cell area.
    set area 0.0
    set slvt 0.0
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
      set size [expr {double([$master getWidth]) * [$master getHeight]}]
      set area [expr {$area + $size}]
      if {[string match *_SL $name]} {
        set slvt [expr {$slvt + $size}]
      } elseif {![regexp {^(DFF|SDF|ICG)} $name] && ![$inst isDoNotTouch] && [slvt_twin $inst] ne "NULL"} {
        lappend candidates [list $size $inst]
      }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      if {$slvt > 0.36 * $area} break
      lassign $candidate size inst
      $inst swapMaster [slvt_twin $inst]
      set slvt [expr {$slvt + $size}]
      incr swapped
    }
    puts "$swapped cells swapped to SLVT"
  }
  slvt_flop {
    set flop [first_scan_flop $block]
    $flop swapMaster [slvt_twin $flop]
    puts "[$flop getName] is [[$flop getMaster] getName]"
  }
  slvt_clock {
    # The first buffer or inverter of the tree below the clk port.
    set nets [list [[$block findBTerm clk] getNet]]
    set found NULL
    while {[llength $nets] && $found eq "NULL"} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isBlock] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [slvt_twin $inst] ne "NULL"} {
          set found $inst
          break
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    # Before the tree only the clock gates stand on the clock network.
    if {$found eq "NULL"} {
      foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [slvt_twin $inst] ne "NULL"} {
          set found $inst
          break
        }
      }
    }
    if {$found eq "NULL"} {
      error "no clock buffer or clock gate below the clk port"
    }
    $found swapMaster [slvt_twin $found]
    puts "clock cell [$found getName] is [[$found getMaster] getName]"
  }
  chain_cut {
    set flop [first_scan_flop $block]
    [$flop findITerm SI] disconnect
  }
  chain_long {
    # Chains 1 to 3 follow chain 0, whose scan_out port is left undriven.
    for {set chain 0} {$chain < 3} {incr chain} {
      set port [$block findBTerm "scan_out\[$chain\]"]
      set tail [$port getNet]
      $port disconnect
      set head [[$block findBTerm "scan_in\[[expr {$chain + 1}]\]"] getNet]
      foreach iterm [$head getITerms] {
        $iterm connect $tail
      }
    }
  }
  chain_clock {
    # scan_en is no clock, so the flop's chain gets a second source. At the
    # top a move to aclk can land on a chain that is already on aclk.
    set flop [first_scan_flop $block]
    set target [[$block findBTerm scan_en] getNet]
    [$flop findITerm CLK] connect $target
    puts "[$flop getName] clocked by [$target getName]"
  }
  scan_leak {
    # The D pin of the first scan flop moves onto the net of scan_in[0].
    set flop [first_scan_flop $block]
    [$flop findITerm D] connect [[$block findBTerm "scan_in\[0\]"] getNet]
    puts "[$flop getName]/D on scan_in\[0\]"
  }
  enable_stray {
    # The SE pin of the first scan flop moves onto the net of its own D pin.
    set flop [first_scan_flop $block]
    [$flop findITerm SE] connect [[$flop findITerm D] getNet]
    puts "[$flop getName]/SE on its D net"
  }
  macro_flip {
    foreach inst [$block getInsts] {
      if {[$inst isBlock] && [$inst getOrient] in {MY R0}} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
        $inst setPlacementStatus LOCKED
        puts "[$inst getName] is [$inst getOrient]"
        break
      }
    }
  }
  pin_side {
    set bterm [$block findBTerm rst_n]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBox_create $pin [$tech findLayer M4] [$die xMin] [expr {$y - 24}] [expr {[$die xMin] + 48}] [expr {$y + 24}]
    $pin setPlacementStatus PLACED
  }
  m7_reserved {
    move_wire $block [expr {0.144 + 0.192 * 1000}] 100.0
  }
  high_layer {
    move_wire $block 20.0 20.0
  }
  channel {
    set bank [$block findInst u_bank0]
    lassign [$bank getLocation] x y
    $bank setPlacementStatus PLACED
    $bank setLocation $x [expr {$y + $dbu}]
    $bank setPlacementStatus LOCKED
  }
  clock_across {
    # A register in the west channel joins a clock net of the east channel.
    set walker [[$block findInst u_walker] getBBox]
    set west NULL
    set east NULL
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      if {$y <= [$walker yMin] || $y >= [$walker yMax]} continue
      if {$x < [$walker xMin] && $west eq "NULL"} { set west $inst }
      if {$x > [$walker xMax] && $east eq "NULL"} { set east $inst }
    }
    [$west findITerm CLK] connect [[$east findITerm CLK] getNet]
    puts "[$west getName] joins the clock net of [$east getName]"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUT)
EOF

# CLEAN DATABASE
scripts/check_layout.sh "$level" "$clean" > "$work/clean.log" 2>&1

caught=0
missed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r fault expect <<< "$entry"
  rm -f "$work/$fault.odb"
  FAULT=$fault FAULT_IN=$clean FAULT_OUT=$work/$fault.odb \
    openroad -exit -no_splash -threads 2 "$work/plant.tcl" > "$work/$fault.plant.log" 2>&1
  scripts/check_layout.sh "$level" "$work/$fault.odb" > "$work/$fault.check.log" 2>&1
  status=$?
  if ! grep -E -q "^PASS .*($expect)" "$work/clean.log"; then
    echo "FAIL $fault: the item does not pass on the clean database ($work/clean.log)"
    missed=$((missed + 1))
  elif [ -f "$work/$fault.odb" ] && [ $status -ne 0 ] && grep -E -q "^FAIL .*($expect)" "$work/$fault.check.log"; then
    echo "PASS $fault: $(grep -m1 -E "^FAIL .*($expect)" "$work/$fault.check.log" | cut -c1-160)"
    caught=$((caught + 1))
  else
    echo "FAIL $fault: the check did not fail on it ($work/$fault.check.log)"
    missed=$((missed + 1))
  fi
done
echo "check_layout_faults $level: $caught passed, $missed failed"
[ "$missed" = 0 ]
