SIMULATOR="poppy sim -nospecify --seed 1" SIMULATOR_FILES="-f" SIMULATOR_LIBRARY="-v" SIMULATOR_TOP="--top" SIMULATOR_CACHE="--cache"
