# Flow settings that make needs: the design, its kit and the thread count of every tool run
TOP := galaxite_ice
PLATFORM := asap7
THREADS := 8
