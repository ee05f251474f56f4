#!/bin/sh
# usage: check.sh DIRECTORY NAME [EXPECTED_ERROR]
set -u

directory=$1
name=$2
expected=${3:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur not found (Debian package rumur)"
  exit 1
fi

cd "$directory" || exit 1
rm -f "$name.c" "$name" "$name.log"

rumur --threads "$threads" --deadlock-detection stuttering --output "$name.c" "$name.m" || {
  echo "$name: FAIL, rumur could not generate the verifier"
  exit 1
}
cc -O2 -mcx16 -o "$name" "$name.c" -lpthread || {
  echo "$name: FAIL, the verifier did not compile"
  exit 1
}

start=$(date +%s)
timeout "$limit" "./$name" > "$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -m 1 'states,' "$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, stopped after $limit s"
  exit 1
fi

# A clean run ends with exit status 0 and "No error found".
if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$name.log"; then
    echo "$name: PASS, $explored ($seconds s wall)"
    exit 0
  fi
  echo "$name: FAIL, see $directory/$name.log"
  grep -E 'failed|deadlock|not hit|undefined|error' "$name.log" | head -5
  exit 1
fi

# A deliberate fault must give exactly the expected counterexample.
if [ "$status" -ne 0 ] && grep -qF "$expected" "$name.log"; then
  echo "$name: PASS, counterexample \"$expected\" found ($seconds s wall)"
  grep -E '^Rule ' "$name.log"
  exit 0
fi
echo "$name: FAIL, expected the counterexample \"$expected\", see $directory/$name.log"
exit 1
