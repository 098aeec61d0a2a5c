#!/bin/bash
# Build and run one Murphi model with rumur.
#   run.sh MODEL.m BUILD_DIR NAME [--expect TEXT] [CONSTANT=VALUE ...]
# Without --expect the run must find no error. With --expect it must find
# an error whose report contains TEXT (a broken variant).

set -u

model=$1
build=$2
name=$3
shift 3

expect=""
settings=()
while [ $# -gt 0 ]; do
  case $1 in
    --expect)
      expect=$2
      shift 2
      ;;
    *=*)
      settings+=("$1")
      shift
      ;;
    *)
      echo "$name: unknown argument $1" >&2
      exit 2
      ;;
  esac
done

threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}
cc=${CC:-cc}

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur not found (Debian package rumur)"
  exit 1
fi

mkdir -p "$build"
source_file=$build/$name.m
log=$build/$name.log
trace=$build/$name.trace

# constants are set by editing their definition lines, and every edit must hit
cp "$model" "$source_file"
for setting in "${settings[@]}"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$source_file"
  if ! grep -q "^  $constant : $value;" "$source_file"; then
    echo "$name: FAIL, constant $constant not found in $model"
    exit 1
  fi
done

if ! rumur --threads "$threads" --output "$build/$name.c" "$source_file" > "$build/$name.rumur.log" 2>&1; then
  cat "$build/$name.rumur.log"
  echo "$name: FAIL, rumur could not translate the model"
  exit 1
fi
if ! $cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "$name: FAIL, the verifier did not compile"
  exit 1
fi

start=$(date +%s)
timeout "$time_limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^\s*//')

# condensed trace: the error and the rules fired, without state dumps
sed -n '/error trace for the error\|liveness property .* violated/,/End of the error trace\|^\s*[0-9]* states, /p' "$log" \
  | grep -E 'error|failed|violated|undefined|fired' > "$trace"

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $time_limit s"
  exit 1
fi

if [ -z "$expect" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, $states ($seconds s)"
    exit 0
  fi
  head -3 "$trace"
  echo "$name: FAIL, see $log"
  exit 1
fi

if [ $status -ne 0 ] && grep -qF -- "$expect" "$log"; then
  echo "$name: pass, finds \"$expect\" after $states ($seconds s)"
  exit 0
fi
head -3 "$trace"
echo "$name: FAIL, broken variant not caught as \"$expect\", see $log"
exit 1
