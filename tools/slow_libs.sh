# Liberty files of the slow corner, sourced by the proof scripts, in the
# order of synthesis: LVT first, as it sets the units, and macros last
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz | head -1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32; do
  libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
