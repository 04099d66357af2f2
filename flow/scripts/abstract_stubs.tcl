# PORT-ONLY MODULES OF THE PARTITIONS
# The top reads these in place of the partitions' RTL. The frontend turns a
# black-boxed module's localparams and genvars into instance parameters,
# which the hierarchy check then rejects, so the top gets bare port lists.
yosys -import

# Standard cells only: the SRAM models among the sources define the macros.
foreach lib $::env(LIB_FILES) {
  if {$lib ni $::env(ADDITIONAL_LIBS)} {
    read_liberty -lib -setattr liberty_cell $lib
  }
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top cls_walker --top cls_bank \
  {*}$::env(STUB_SOURCES)
blackbox cls_walker cls_bank
delete =A:liberty_cell
write_verilog -noattr -blackboxes $::env(STUB_OUTPUT)
