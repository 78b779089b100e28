export BD_BUMP_X ?= 25.0
export BD_BUMP_RAILS_APART ?= 27.5
export BD_BUMP_ROWS ?= 36.7 86.7
