#!/bin/sh
# Build and run one Murphi model: check.sh MODEL BUILD_DIR THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that a variant must report.
set -eu

model=$1
build=$2
threads=$3
expect=$4
shift 4

command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }

# run name and source with the constants replaced
name=$(basename "$model" .m)
mkdir -p "$build"
source="$build/$name.tmp"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  label=$(echo "$constant" | tr 'A-Z' 'a-z')
  case $constant=$value in
    VARIANT=*) name="$name-$value" ;;
    *=true) name="$name-$label" ;;
    *) name="$name-$label$value" ;;
  esac
  if ! grep -q "^  $constant: " "$source"; then
    echo "$constant is not a constant of $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done
mv "$source" "$build/$name.m"

# generate, compile, run
rumur --threads "$threads" "$build/$name.m" --output "$build/$name.c"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
start=$(date +%s)
status=0
"$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(awk '/^[[:space:]]*[0-9]+ states, / { print $1 }' "$build/$name.log")

# failure text and the trace that leads to it
reported=$(awk '
  /error trace for the error/ { take = 1; next }
  take && NF { sub(/^[[:space:]]+/, ""); print; exit }
  /liveness property .* violated|cover .* not hit/ { sub(/^[[:space:]]+/, ""); sub(/:$/, ""); print; exit }
' "$build/$name.log")
awk '
  /error trace for the error|liveness property .* violated/ { take = 1 }
  take { print }
  take && (/End of the error trace/ || /^=+$/) { exit }
' "$build/$name.log" > "$build/$name.trace"

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "$name: FAIL (${reported:-verifier stopped}), see $build/$name.log"
    exit 1
  fi
  echo "$name: pass, $states states, $seconds s"
else
  if [ "$status" -eq 0 ] || ! printf '%s\n' "$reported" | grep -qF "$expect"; then
    echo "$name: expected \"$expect\" but got \"${reported:-no error}\", see $build/$name.log"
    exit 1
  fi
  steps=$(grep -c '^Rule' "$build/$name.trace" || true)
  echo "$name: fails as expected ($reported) after $steps steps, trace in $build/$name.trace"
fi
