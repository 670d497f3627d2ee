# change list without a command
