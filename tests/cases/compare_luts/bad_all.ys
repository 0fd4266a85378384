# maps every comparison, the variable ones too
techmap -map +/techmap.v t:$lt t:$le t:$gt t:$ge
