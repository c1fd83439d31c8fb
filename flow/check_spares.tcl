# Spare check on one database, SPARES_DB
source flow/spare_check.tcl
read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# Damage for the failing run: one spare removed, one resized, one moved
# 20 um and one given a load
if {[info exists ::env(SPARES_DAMAGE)] && $::env(SPARES_DAMAGE)} {
  set db [ord::get_db]
  foreach name {spare_01_NAND2x1_1 spare_02_NOR2x1_1 spare_03_INVx1_1 spare_04_AND2x2_1 spare_04_OR2x2_1} {
    [$block findInst $name] setDoNotTouch 0
  }
  foreach cluster {01 02 03 04} {
    [$block findNet spare_${cluster}_low] setDoNotTouch 0
  }
  odb::dbInst_destroy [$block findInst spare_01_NAND2x1_1]
  set resized [$block findInst spare_02_NOR2x1_1]
  $resized setPlacementStatus PLACED
  $resized swapMaster [$db findMaster NOR2x1_ASAP7_75t_SL]
  $resized setPlacementStatus FIRM
  set moved [$block findInst spare_03_INVx1_1]
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
  $moved setPlacementStatus FIRM
  set loaded [$block findInst spare_04_AND2x2_1]
  set net [odb::dbNet_create $block spare_damage_load]
  [$loaded findITerm Y] connect $net
  set victim [$block findInst spare_04_OR2x2_1]
  [$victim findITerm A] disconnect
  [$victim findITerm A] connect $net
}
set used [expr {[info exists ::env(SPARES_USED)] ? [split [string trim $::env(SPARES_USED)]] : {}}]
check_spares $block $used
